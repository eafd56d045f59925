#!/usr/bin/env python3
"""Check a level's timing views against its own timing.

For each corner, the figures that scripts/view_figures.tcl took on the
final netlist with sign-off's extraction are compared with the same figures
read from the two views written for that corner, NAME.lib (latest arrival)
and NAME_min.lib (earliest arrival, for min analysis):

  setup, hold   each input's constraint, input rising and falling
  c2o max/min   each output's clock-to-output delay, read from the table
                at the SDC's load: the latest arrival from NAME.lib, the
                earliest from NAME_min.lib
  tree min/max  the clock-tree path: the earliest and latest register clock
                pin, a hardened block's own clock-tree path added at its pin
  limits        max_transition 320 on every input, and on every output the
                max_capacitance that its driver leaves

It fails on a missing view, pin, arc or figure; on a difference above the
tolerance (5 ps) between view and netlist that the explanations file does
not name; on a minimum above its maximum (in the views, between the two
views, and in the netlist); and on a fast
figure above the typical or a typical above the slow one, for the delays
(clock-to-output and clock-tree path), where that order must hold.

  view_check.py --level pxd_top --out DIR
      --corner SS VIEW.lib VIEW_min.lib FIGURES.csv [--corner TT ...] ...
      [--macro pxd_tile SS TILE_VIEW.lib ...] [--explained FILE.csv]

Writes DIR/compare.csv (every figure compared) and DIR/summary.rst, and
exits 1 on any failure.
"""

import argparse
import bisect
import csv
import fnmatch
import math
import re
import sys
from pathlib import Path

TOLERANCE = 5.0
ORDER = ["FF", "TT", "SS"]
INPUT_SLEW_LIMIT = 320.0
LOAD_LIMIT_TOLERANCE = 0.1
SUPPLIES = {"VDD", "VSS"}

TOKEN = re.compile(r'\s*(?:'
                   r'(?P<open>[A-Za-z_][\w]*)\s*\((?P<oargs>[^)]*)\)\s*\{'
                   r'|(?P<call>[A-Za-z_][\w]*)\s*\((?P<cargs>[^)]*)\)\s*;'
                   r'|(?P<attr>[A-Za-z_][\w]*)\s*:\s*(?P<value>[^;]*?)\s*;'
                   r'|(?P<close>\})'
                   r')', re.S)


class Failure(Exception):
    pass


def parse_liberty(path):
    """Nested groups: {'type', 'name', 'attrs', 'calls', 'groups'}."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"view {path}: {error}")
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    root = {"type": "root", "name": "", "attrs": {}, "calls": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"view {path}: line {line} not parsed: "
                          f"{text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = {"type": match.group("open"),
                     "name": match.group("oargs").strip().strip('"'),
                     "attrs": {}, "calls": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("call"):
            stack[-1]["calls"][match.group("call")] = match.group("cargs")
        elif match.group("attr"):
            stack[-1]["attrs"][match.group("attr")] = match.group("value").strip('"')
        else:
            if len(stack) == 1:
                raise Failure(f"view {path}: unbalanced braces")
            stack.pop()
    if len(stack) != 1:
        raise Failure(f"view {path}: unbalanced braces at the end")
    return root


def numbers(call):
    return [float(value) for value in call.strip().strip('"').replace('"', "").split(",")
            if value.strip()]


def view_pins(path):
    """pin name -> {'direction', 'limits', 'arcs': {(type, table): values}}"""
    root = parse_liberty(path)
    libraries = [g for g in root["groups"] if g["type"] == "library"]
    if len(libraries) != 1:
        raise Failure(f"view {path}: {len(libraries)} library groups")
    cells = [g for g in libraries[0]["groups"] if g["type"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"view {path}: {len(cells)} cells")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child)
            elif child["type"] == "pin":
                pin = {"direction": child["attrs"].get("direction"),
                       "max_transition": child["attrs"].get("max_transition"),
                       "max_capacitance": child["attrs"].get("max_capacitance"),
                       "arcs": {}}
                for timing in child["groups"]:
                    if timing["type"] != "timing":
                        continue
                    kind = timing["attrs"].get("timing_type")
                    for table in timing["groups"]:
                        values = table["calls"].get("values")
                        if values is None:
                            raise Failure(f"view {path}: {child['name']} {kind} "
                                          f"{table['type']} has no values")
                        index = table["calls"].get("index_1")
                        key = (kind, table["type"])
                        if key in pin["arcs"]:
                            raise Failure(f"view {path}: {child['name']} has two {key}")
                        pin["arcs"][key] = (numbers(index) if index else None,
                                            numbers(values))
                pins[child["name"]] = pin
    collect(cells[0])
    if not pins:
        raise Failure(f"view {path}: no pins")
    return cells[0]["name"], pins


def table_at(arc, load, where):
    index, values = arc
    if index is None:
        if len(values) != 1:
            raise Failure(f"{where}: scalar table with {len(values)} values")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f"{where}: table of {len(index)} loads and {len(values)} values")
    # linear, and beyond the ends along the end segments, as the timers do
    i = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[i - 1], index[i]
    y0, y1 = values[i - 1], values[i]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_figures(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise Failure(f"figures {path}: {error}")
    if not rows or set(rows[0].keys()) != {"kind", "pin", "edge", "min_max", "value", "cell"}:
        raise Failure(f"figures {path}: empty or without its header")
    figures = {}
    clock_pins = []
    for number, row in enumerate(rows, 2):
        kind, value = row["kind"], row["value"]
        if kind not in {"setup", "hold", "c2o", "load", "limit", "clock_pin"}:
            raise Failure(f"figures {path}: line {number}: kind {kind!r}")
        if value == "none":
            number_value = None
        else:
            try:
                number_value = float(value)
            except ValueError:
                raise Failure(f"figures {path}: line {number}: value {value!r}")
            if not math.isfinite(number_value):
                raise Failure(f"figures {path}: line {number}: value {value!r}")
        if kind == "clock_pin":
            if number_value is None:
                raise Failure(f"figures {path}: line {number}: clock pin without arrival")
            clock_pins.append((row["pin"], row["edge"], row["min_max"], number_value, row["cell"]))
        else:
            key = (kind, row["pin"], row["edge"], row["min_max"])
            if key in figures:
                raise Failure(f"figures {path}: line {number}: {key} twice")
            figures[key] = number_value
    if not clock_pins:
        raise Failure(f"figures {path}: no register clock pins")
    return figures, clock_pins


def tree_of_macro(pins, where):
    clocks = [name for name, pin in pins.items()
              if ("min_clock_tree_path", "cell_rise") in pin["arcs"]]
    if len(clocks) != 1:
        raise Failure(f"{where}: {len(clocks)} pins with a clock-tree path")
    arcs = pins[clocks[0]]["arcs"]
    tree = {}
    for min_max in ("min", "max"):
        for edge in ("rise", "fall"):
            key = (f"{min_max}_clock_tree_path", f"cell_{edge}")
            if key not in arcs:
                raise Failure(f"{where}: no {key}")
            tree[(edge, min_max)] = table_at(arcs[key], 0.0, where)
    return clocks[0], tree


def netlist_tree(clock_pins, macros, corner):
    """(edge, min_max) -> (latency, pin), a macro's own tree added."""
    tree = {}
    for pin, edge, min_max, arrival, cell in clock_pins:
        internal = 0.0
        if cell in macros:
            if corner not in macros[cell]:
                raise Failure(f"no {corner} view of hardened block {cell}")
            clock, macro_tree = macros[cell][corner]
            if not pin.endswith("/" + clock):
                raise Failure(f"{pin}: clock pin of {cell} is {clock}")
            internal = macro_tree[(edge, min_max)]
        latency = arrival + internal
        key = (edge, min_max)
        if key not in tree or (latency < tree[key][0] if min_max == "min" else latency > tree[key][0]):
            tree[key] = (latency, pin)
    for edge in ("rise", "fall"):
        for min_max in ("min", "max"):
            if (edge, min_max) not in tree:
                raise Failure(f"{corner}: no {edge} {min_max} clock arrival")
    return tree


def read_explained(path):
    if path is None:
        return []
    try:
        with open(path, newline="") as handle:
            rows = [row for row in csv.reader(handle)
                    if row and not row[0].startswith("#")]
    except OSError as error:
        raise Failure(f"explanations {path}: {error}")
    if not rows or rows[0] != ["level", "corner", "kind", "pin", "reason"]:
        raise Failure(f"explanations {path}: header level,corner,kind,pin,reason expected")
    explained = []
    for row in rows[1:]:
        if len(row) != 5 or not row[4].strip():
            raise Failure(f"explanations {path}: {row}: five fields and a reason")
        explained.append(row)
    return explained


def explanation(explained, level, corner, kind, pin):
    for row in explained:
        if (row[0] == level and fnmatch.fnmatchcase(corner, row[1])
                and fnmatch.fnmatchcase(kind, row[2]) and fnmatch.fnmatchcase(pin, row[3])):
            return row[4]
    return None


def check_view(corner, view_path, which, figures, clock_pins, macros, level, compare,
               failures, rows):
    """Compare one view with the netlist; which is "max" (NAME.lib) or "min"
    (NAME_min.lib). Returns the view's delays {(kind, pin, edge): ps} and
    the counts of inputs, outputs and register clock pins."""
    cell, pins = view_pins(view_path)
    if cell != level:
        raise Failure(f"view {view_path} is of cell {cell}, not {level}")
    label = "" if which == "max" else " min view"
    delays = {}
    inputs = sorted({key[1] for key in figures if key[0] in ("setup", "hold")})
    outputs = sorted({key[1] for key in figures if key[0] == "c2o"})
    # supply pins of the layout view, without arcs, are not timed
    supplies = sorted(name for name, pin in pins.items()
                      if name in SUPPLIES and not pin["arcs"])
    for name in supplies:
        rows.append([corner, which, "supply", name, "", "", "", "", "", "not timed",
                     "supply pin in the view, without arcs"])
    view_inputs = sorted(name for name, pin in pins.items()
                         if pin["direction"] == "input" and name not in supplies
                         and ("min_clock_tree_path", "cell_rise") not in pin["arcs"])
    view_outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    for missing in sorted(set(inputs) ^ set(view_inputs)):
        failures.append(f"{corner}{label}: input {missing} is in "
                        f"{'the netlist only' if missing in inputs else 'the view only'}")
    for missing in sorted(set(outputs) ^ set(view_outputs)):
        failures.append(f"{corner}{label}: output {missing} is in "
                        f"{'the netlist only' if missing in outputs else 'the view only'}")

    for name in sorted(set(inputs) & set(view_inputs)):
        pin = pins[name]
        if pin["max_transition"] is None or float(pin["max_transition"]) != INPUT_SLEW_LIMIT:
            failures.append(f"{corner}{label}: input {name} max_transition "
                            f"{pin['max_transition']}, {INPUT_SLEW_LIMIT:g} expected")
        for kind, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            for edge in ("rise", "fall"):
                min_max = "max" if kind == "setup" else "min"
                key = (kind, name, edge, min_max)
                if key not in figures:
                    failures.append(f"{corner}: no netlist figure {key}")
                    continue
                arc = pin["arcs"].get((timing_type, f"{edge}_constraint"))
                if figures[key] is None and arc is None:
                    rows.append([corner, which, kind, name, edge, min_max, "", "", "", "no path",
                                 "no timed path from this input, and no arc"])
                    continue
                if figures[key] is None or arc is None:
                    failures.append(f"{corner}{label}: {kind} {name} {edge}: "
                                    f"{'no arc in the view' if arc is None else 'no path in the netlist'}")
                    continue
                compare(corner, which, kind, name, edge, min_max,
                        table_at(arc, 0.0, f"{view_path} {name}"), figures[key])

    for name in sorted(set(outputs) & set(view_outputs)):
        pin = pins[name]
        load = figures.get(("load", name, "", ""))
        limit = figures.get(("limit", name, "", ""))
        if load is None or limit is None:
            failures.append(f"{corner}: no load or load limit of {name} in the figures")
            continue
        if pin["max_capacitance"] is None:
            failures.append(f"{corner}{label}: output {name} has no max_capacitance")
        elif abs(float(pin["max_capacitance"]) - limit) > LOAD_LIMIT_TOLERANCE:
            failures.append(f"{corner}{label}: output {name} max_capacitance "
                            f"{pin['max_capacitance']}, netlist {limit:.2f}")
        for edge in ("rise", "fall"):
            arc = pin["arcs"].get(("rising_edge", f"cell_{edge}"))
            netlist = {mm: figures.get(("c2o", name, edge, mm)) for mm in ("max", "min")}
            if arc is None and all(v is None for v in netlist.values()):
                rows.append([corner, which, "c2o", name, edge, "", "", "", "", "no path",
                             "no timed path to this output, and no arc"])
                continue
            if arc is None or any(v is None for v in netlist.values()):
                failures.append(f"{corner}{label}: c2o {name} {edge}: "
                                f"{'no arc in the view' if arc is None else 'no path in the netlist'}")
                continue
            view = table_at(arc, load, f"{view_path} {name}")
            delays[("c2o", name, edge)] = view
            if which == "max" and netlist["min"] > netlist["max"] + 1e-6:
                failures.append(f"{corner}: netlist c2o {name} {edge} min "
                                f"{netlist['min']:.2f} above max {netlist['max']:.2f}")
            compare(corner, which, f"c2o {which}", name, edge, which, view, netlist[which],
                    f"at {load:g} fF")

    clocks = [name for name, pin in pins.items()
              if ("min_clock_tree_path", "cell_rise") in pin["arcs"]]
    if clocks != ["clk"]:
        raise Failure(f"view {view_path}: clock-tree path on {clocks}, on clk expected")
    arcs = pins["clk"]["arcs"]
    tree = netlist_tree(clock_pins, macros, corner)
    for edge in ("rise", "fall"):
        view_tree = {}
        for min_max in ("min", "max"):
            key = (f"{min_max}_clock_tree_path", f"cell_{edge}")
            if key not in arcs:
                failures.append(f"{corner}{label}: view has no {key}")
                continue
            view_tree[min_max] = table_at(arcs[key], 0.0, f"{view_path} clk")
            delays[("tree " + min_max, "clk", edge)] = view_tree[min_max]
            latency, at = tree[(edge, min_max)]
            compare(corner, which, f"tree {min_max}", "clk", edge, min_max,
                    view_tree[min_max], latency, f"netlist at {at}")
        if len(view_tree) == 2 and view_tree["min"] > view_tree["max"] + 1e-6:
            failures.append(f"{corner}{label}: view clock-tree path {edge}: min "
                            f"{view_tree['min']:.2f} above max {view_tree['max']:.2f}")
        if tree[(edge, "min")][0] > tree[(edge, "max")][0] + 1e-6:
            failures.append(f"{corner}: netlist clock-tree path {edge}: min above max")
    return delays, (len(inputs), len(outputs), len({pin[0] for pin in clock_pins}))


FAILURE_KINDS = ["clock-tree path", "minimum above maximum, or corner order",
                 "view against netlist", "load and slew limits", "missing", "other"]


def failure_kind(failure):
    if "clock-tree" in failure or " tree " in failure:
        return "clock-tree path"
    if " above " in failure:
        return "minimum above maximum, or corner order"
    if "difference" in failure:
        return "view against netlist"
    if "max_transition" in failure or "max_capacitance" in failure:
        return "load and slew limits"
    if any(word in failure for word in (" only", "no arc", "no path", "No such", " no ", "differs")):
        return "missing"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "VIEW", "VIEW_MIN", "FIGURES"))
    parser.add_argument("--macro", nargs=3, action="append", default=[],
                        metavar=("CELL", "CORNER", "VIEW"))
    parser.add_argument("--explained")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    failures = []
    explained = []
    counts = {}
    order_checks = 0

    def compare(corner, which, kind, pin, edge, min_max, view, netlist, note=""):
        difference = view - netlist
        reason = ""
        status = "pass"
        if abs(difference) > args.tolerance:
            reason = explanation(explained, args.level, corner, kind, pin)
            status = "explained" if reason else "FAIL"
            if not reason:
                failures.append(f"{corner} {kind} {pin} {edge} {min_max}: view {view:.2f}, "
                                f"netlist {netlist:.2f}, difference {difference:+.2f} ps")
        rows.append([corner, which, kind, pin, edge, min_max, f"{view:.3f}", f"{netlist:.3f}",
                     f"{difference:+.3f}", status, note or reason])

    try:
        explained.extend(read_explained(args.explained))
        macros = {}
        for cell, corner, path in args.macro:
            name, pins = view_pins(path)
            if name != cell:
                raise Failure(f"macro view {path} is of cell {name}, not {cell}")
            macros.setdefault(cell, {})[corner] = tree_of_macro(pins, path)
        corners = [corner for corner, _, _, _ in args.corner]
        if len(set(corners)) != len(corners):
            raise Failure("a corner given twice")
        delays = {"max": {}, "min": {}}
        for corner, view_path, min_view_path, figures_path in args.corner:
            figures, clock_pins = read_figures(figures_path)
            for which, path in (("max", view_path), ("min", min_view_path)):
                delays[which][corner], counts[corner] = check_view(
                    corner, path, which, figures, clock_pins, macros, args.level, compare,
                    failures, rows)
            # the earliest-arrival view at or below the latest
            for key, late in delays["max"][corner].items():
                early = delays["min"][corner].get(key)
                if early is None:
                    failures.append(f"{corner}: {key} in {view_path} only")
                elif key[0] == "c2o":
                    order_checks += 1
                    if early > late + 1e-6:
                        failures.append(f"{corner}: c2o {key[1]} {key[2]}: min view "
                                        f"{early:.2f} above {late:.2f}")
                elif abs(early - late) > 1e-6:
                    failures.append(f"{corner}: {key} differs between the two views")

        # corner order of the delays: FF <= TT <= SS
        present = [corner for corner in ORDER if corner in corners]
        for which in ("max", "min"):
            for fast, slow in zip(present, present[1:]):
                for key, value in delays[which][fast].items():
                    if key in delays[which][slow]:
                        order_checks += 1
                        if value > delays[which][slow][key] + 1e-6:
                            failures.append(f"{which} view {key[0]} {key[1]} {key[2]}: {fast} "
                                            f"{value:.2f} above {slow} "
                                            f"{delays[which][slow][key]:.2f}")
    except Failure as error:
        failures.append(str(error))

    with open(out / "compare.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "view", "kind", "pin", "edge", "min_max", "view_ps",
                         "netlist_ps", "difference_ps", "status", "note"])
        writer.writerows(rows)

    title = f"View check of {args.level}"
    lines = [title, "=" * len(title), "",
             f"Written by scripts/view_check.py. Tolerance {args.tolerance:g} ps. "
             "The view column names the file: max is NAME.lib, min is NAME_min.lib.", ""]
    for corner, (n_in, n_out, n_clk) in counts.items():
        lines.append(f"- {corner}: {n_in} inputs, {n_out} outputs, "
                     f"{n_clk} register clock pins in the netlist")
    rule = "======  ====  ==========  ==========  ========================================"
    lines += ["", "Largest difference of each kind (view less netlist, ps):", "", rule,
              "corner  view  kind        difference  pin", rule]
    for corner in [c for c in ORDER if c in counts] + [c for c in counts if c not in ORDER]:
        for which in ("max", "min"):
            kinds = {}
            for row in rows:
                if row[0] == corner and row[1] == which and row[8]:
                    if row[2] not in kinds or abs(float(row[8])) > abs(float(kinds[row[2]][8])):
                        kinds[row[2]] = row
            for kind in ("setup", "hold", f"c2o {which}", "tree min", "tree max"):
                if kind in kinds:
                    row = kinds[kind]
                    lines.append(f"{corner:<6}  {which:<4}  {kind:<10}  {float(row[8]):>+10.2f}  "
                                 f"{row[3]} {row[4]}")
                else:
                    lines.append(f"{corner:<6}  {which:<4}  {kind:<10}  {'none':>10}  "
                                 "(no figure compared)")
    lines += [rule, ""]
    compared = sum(1 for row in rows if row[8])
    explained_rows = [row for row in rows if row[9] == "explained"]
    lines.append(f"{compared} figures compared, {len(explained_rows)} beyond the tolerance "
                 f"and explained, {order_checks} order pairs checked "
                 "(min view against max view, and FF, TT, SS).")
    reasons = {}
    for row in explained_rows:
        reasons.setdefault(row[10], []).append(row)
    for reason, group in reasons.items():
        largest = max(group, key=lambda row: abs(float(row[8])))
        lines.append(f"- explained, {len(group)} figures ({', '.join(sorted({row[2] + ' ' + row[3] for row in group}))}; "
                     f"largest {largest[8]} ps, {largest[0]} {largest[1]} view): {reason}")
    lines.append("")
    if failures:
        lines.append(f"FAIL: {len(failures)} failures")
        groups = {}
        for failure in failures:
            groups.setdefault(failure_kind(failure), []).append(failure)
        for kind in FAILURE_KINDS:
            group = groups.get(kind, [])
            if not group:
                continue
            lines += ["", f"{kind}: {len(group)}"]
            lines += [f"- {failure}" for failure in group[:25]]
            if len(group) > 25:
                lines.append(f"- and {len(group) - 25} more")
    else:
        lines.append("PASS")
    (out / "summary.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
