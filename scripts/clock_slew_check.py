#!/usr/bin/env python3
"""Clock-tree slew check: every pin of a level's clock network within the
clock-path transition limit, at every corner and in every mode.

Reads the CSV files that scripts/clock_slew.tcl writes, one for each mode
and corner, and the limit from the level's SDC (set_max_transition
-clock_path). Prints the pins counted by class, the worst pin of each class
by name, and every pin over the limit. Fails on a pin over the limit, and on
a missing SDC limit, file, mode, corner, class or end line, or on a line it
cannot read.

  clock_slew_check.py --level pxd_top --sdc constraints/pxd_top.sdc \
      --class port --class buffer_input ... \
      --figures func SS build/clock_slew/figures/pxd_top_func_SS.csv ...
"""
import argparse
import csv
import re
import sys

# classes that a level's tree must show, besides any others it has
CLASS_ORDER = [
    "port", "buffer_input", "buffer_output", "gate_input", "gate_output",
    "logic_input", "logic_output", "register_clock", "register_other",
    "tile_clock", "tile_other",
]


def sdc_limit(path):
    """The clock-path transition limit that the SDC sets, in ps."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    found = re.findall(
        r"^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[get_clocks clk\]",
        text, re.M)
    if len(found) != 1:
        raise ValueError(f"{path}: expected one 'set_max_transition -clock_path N [get_clocks clk]', found {len(found)}")
    return float(found[0])


def read_figures(path):
    """Rows (class, pin, cell, worst slew) of one CSV, checked for its end line."""
    rows = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise ValueError(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["class", "pin", "cell", "rise_ps", "fall_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        ended = None
        for number, fields in enumerate(reader, start=2):
            if ended is not None:
                raise ValueError(f"{path}:{number}: line after the end line")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected 5 fields, got {len(fields)}")
            if fields[0] == "end":
                try:
                    ended = int(fields[1])
                except ValueError:
                    raise ValueError(f"{path}:{number}: unreadable end line {fields}")
                continue
            kind, pin, cell, rise, fall = fields
            if kind not in CLASS_ORDER:
                raise ValueError(f"{path}:{number}: unknown class {kind!r}")
            try:
                slew = max(float(rise), float(fall))
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable slew {rise!r} {fall!r}")
            if not (slew == slew) or slew < 0 or slew > 1e6:
                raise ValueError(f"{path}:{number}: slew out of range {slew}")
            rows.append((kind, pin, cell, slew))
        if ended is None:
            raise ValueError(f"{path}: no end line (file cut short)")
        if ended != len(rows):
            raise ValueError(f"{path}: end line counts {ended} rows, file has {len(rows)}")
    if not rows:
        raise ValueError(f"{path}: no clock-network pins")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--sdc", required=True, help="the level's SDC with the clock-path limit")
    parser.add_argument("--mode", action="append", required=True, help="every mode that must be present")
    parser.add_argument("--corner", action="append", required=True, help="every corner that must be present")
    parser.add_argument("--class", dest="classes", action="append", required=True,
                        help="every class of pin that must be present in each file")
    parser.add_argument("--figures", nargs=3, action="append", default=[],
                        metavar=("MODE", "CORNER", "CSV"))
    parser.add_argument("--out", help="report file (also printed)")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        lines.append(text)

    try:
        limit = sdc_limit(args.sdc)
    except ValueError as error:
        failures.append(str(error))
        limit = None

    given = {}
    for mode, corner, path in args.figures:
        if (mode, corner) in given:
            failures.append(f"{mode} {corner} given twice")
        given[(mode, corner)] = path
    for mode in args.mode:
        for corner in args.corner:
            if (mode, corner) not in given:
                failures.append(f"no figures for mode {mode} at corner {corner}")
    for key in given:
        if key[0] not in args.mode or key[1] not in args.corner:
            failures.append(f"figures for an unexpected mode or corner: {key[0]} {key[1]}")

    if limit is not None:
        say(f"{args.level}: clock-path transition limit {limit:g} ps ({args.sdc})")
    worst_overall = None
    for mode in args.mode:
        for corner in args.corner:
            path = given.get((mode, corner))
            if path is None:
                continue
            try:
                rows = read_figures(path)
            except ValueError as error:
                failures.append(str(error))
                continue
            by_class = {}
            for row in rows:
                by_class.setdefault(row[0], []).append(row)
            for kind in args.classes:
                if kind not in by_class:
                    failures.append(f"{mode} {corner}: no pin of class {kind} ({path})")
            say(f"{mode} {corner}: {len(rows)} pins ({path})")
            for kind in CLASS_ORDER:
                if kind not in by_class:
                    continue
                members = by_class[kind]
                worst = max(members, key=lambda row: row[3])
                over = [row for row in members if limit is not None and row[3] > limit]
                say(f"  {kind:15s} {len(members):5d} pins, worst {worst[3]:7.1f} ps at {worst[1]} ({worst[2]})"
                    + (f", {len(over)} over the limit" if over else ""))
                for row in sorted(over, key=lambda row: -row[3]):
                    failures.append(f"{mode} {corner}: {row[1]} ({row[2]}, {row[0]}) {row[3]:.1f} ps over {limit:g} ps")
                if worst_overall is None or worst[3] > worst_overall[0]:
                    worst_overall = (worst[3], mode, corner, worst[1])
    if worst_overall is not None:
        say(f"worst clock-network pin: {worst_overall[0]:.1f} ps at {worst_overall[3]} ({worst_overall[1]} {worst_overall[2]})")
    for failure in failures:
        say(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    say(f"clock slew check {args.level}: {verdict}" + (f" ({len(failures)} failures)" if failures else ""))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
