#!/usr/bin/env python3
"""Virus power and supply current of each tile instance and of the top, with the bumps over each tile."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

CURRENT_SCALE = 1.25


def overlap(bump, box):
    width = min(bump["x_high"], box["x_high"]) - max(bump["x"], box["x"])
    height = min(bump["y_high"], box["y_high"]) - max(bump["y"], box["y"])
    if width <= 0 or height <= 0:
        return 0.0
    return width * height / ((bump["x_high"] - bump["x"]) * (bump["y_high"] - bump["y"]))


def read_layout(path):
    bumps, blocks = [], {}
    with path.open() as stream:
        for row in csv.DictReader(stream):
            shape = {"name": row["name"], "net": row["net"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                     "x_high": float(row["x_high_um"]), "y_high": float(row["y_high_um"])}
            if row["kind"] == "bump":
                bumps.append(shape)
            elif row["kind"] == "block":
                blocks[row["name"]] = shape
    return bumps, blocks


def bumps_over(bumps, box, net):
    found = []
    for bump in bumps:
        share = overlap(bump, box)
        if bump["net"] == net and share > 0:
            found.append(bump["name"] if share > 0.999 else f"{bump['name']} ({100 * share:.0f}%)")
    return ", ".join(found) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", type=Path, default=Path("build/instance_ir"),
                        help="per-instance virus runs of scripts/tile_instance_ir.py")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/pxd_top"), help="the top's whole sign-off")
    parser.add_argument("--bumps", type=Path, default=Path("build/package/bumps.csv"),
                        help="bumps and tile outlines (scripts/bump_map.tcl)")
    parser.add_argument("--run-name", default="", help="name of the run that made the figures, for the table")
    parser.add_argument("--top-run-name", help="name of the run of the top's sign-off, if another")
    parser.add_argument("--out", type=Path, default=Path("build/package"))
    options = parser.parse_args()

    problems = []
    table = options.instances / "table.json"
    report = options.top / "report.json"
    for path in (table, report, options.bumps):
        if not path.exists():
            sys.exit(f"FAIL no {path}")
    instances = json.loads(table.read_text())
    if instances.get("run") != "virus":
        sys.exit(f"FAIL {table} holds the {instances.get('run')} run, not the virus")
    top = json.loads(report.read_text())
    bumps, blocks = read_layout(options.bumps)

    figures = top.get("figures", {})
    top_total = figures.get("power_mw")
    macros = figures.get("macro_power_mw")
    corner = None
    for item in top.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"corner (\S+)", item.get("text", ""))
        if item.get("name") == "total" and found:
            corner = found.group(1)
    volts = {row.get("volts") for row in instances["instances"]}
    if None in (top_total, macros, corner) or len(volts) != 1 or None in volts:
        sys.exit(f"FAIL the top's power, macro power or corner, or one supply voltage, is missing "
                 f"({report}, {table})")
    volts = volts.pop()

    rows = []
    for row in instances["instances"]:
        box = blocks.get(row["instance"])
        if row.get("power_mw") is None or box is None:
            problems.append(f"{row['instance']}: no power or no placement")
            continue
        rows.append((row["instance"], row["power_mw"], bumps_over(bumps, box, "VDD"), bumps_over(bumps, box, "VSS")))
    if len(rows) != len(blocks):
        problems.append(f"{len(rows)} instances with power against {len(blocks)} placed")

    own = top_total - macros
    clear = [bump for bump in bumps if not any(overlap(bump, box) > 0 for box in blocks.values())]
    rows.append(("pxd_top own logic", own, *(", ".join(bump["name"] for bump in clear if bump["net"] == net)
                                             + " (over no tile)" for net in ("VDD", "VSS"))))
    total = sum(row[1] for row in rows)
    rows.append(("block", total, *(f"all {sum(bump['net'] == net for bump in bumps)}" for net in ("VDD", "VSS"))))

    def current(power, scale=1.0):
        return f"{scale * power / volts:.2f}"

    header = ["instance", "virus power (mW)", "current per rail (mA)", f"at {CURRENT_SCALE} times (mA)",
              "VDD bumps over it", "VSS bumps over it"]
    body = [[name, f"{power:.3f}", current(power), current(power, CURRENT_SCALE), vdd, vss]
            for name, power, vdd, vss in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    top_run = options.run_name if options.top_run_name is None else options.top_run_name
    run = f" (run ``{options.run_name}``)" if options.run_name else ""
    top_run = f" (run ``{top_run}``)" if top_run else ""
    note = (f"Corner {corner} at {volts} V, power of the virus (test=virus) from {table} for each instance{run} "
            f"and from {report} for the top{top_run}, whose total there is {top_total:.3f} mW with every tile "
            f"counted at the tile's own sign-off figure of {macros / len(blocks):.3f} mW. "
            f"Each rail carries the whole current. "
            f"Bumps are named by column (c, from the west) and row (r, from the south) of the 50 um array; "
            f"a bump whose pad lies only partly over the tile's outline gives the share of its pad.")
    text = "\n".join(lines) + "\n\n" + note + "\n"

    # excerpt for the integration notes
    excerpt = [".. list-table::", "   :header-rows: 1", ""]
    for line in [[text[:1].upper() + text[1:] for text in header]] + body:
        excerpt.append(f"   * - {line[0]}")
        excerpt += [f"     - {value}" for value in line[1:]]
    excerpt_text = "\n".join(excerpt) + "\n"

    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "tile_virus_power.rst").write_text(text)
    (options.out / "tile_virus_power.excerpt.rst").write_text(excerpt_text)
    with (options.out / "tile_virus_power.csv").open("w", newline="") as stream:
        out = csv.writer(stream)
        out.writerow(["instance", "virus_power_mw", "current_ma", "current_125_ma", "vdd_bumps", "vss_bumps",
                      "corner", "volts"])
        for name, power, vdd, vss in rows:
            out.writerow([name, f"{power:.4f}", current(power), current(power, CURRENT_SCALE), vdd, vss, corner, volts])
    print(text, end="")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
