#!/usr/bin/env python3
"""RST tables of the top's clock tree from the reports of
scripts/clock_tree_report.tcl (make clock-slew-check writes them as
CLOCK_SLEW/pxd_top_tree_CORNER.rpt), one column for each run, for the run
records. Usage: clock_tree_table.py NAME=DIR [NAME=DIR ...]"""
import re
import sys

runs = [argument.split("=", 1) for argument in sys.argv[1:]]
if not runs or any(len(run) != 2 for run in runs):
    sys.exit(__doc__)


def read(directory, corner):
    path = f"{directory}/pxd_top_tree_{corner}.rpt"
    rows = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{corner} tile (\S+)\s+pin\s+([-0-9.]+) ps, registers\s+([-0-9.]+) ps", line)
            if match:
                rows[("tile pin", match.group(1))] = float(match.group(2))
                continue
            match = re.match(rf"{corner} group (\S+)\s+(\d+) registers, mean\s+([-0-9.]+) ps, earliest\s+([-0-9.]+) ps, latest\s+([-0-9.]+) ps", line)
            if match:
                rows[("group mean", match.group(1))] = float(match.group(3))
                continue
            match = re.match(rf"{corner} spread: top registers ([-0-9.]+) to ([-0-9.]+) ps \(([-0-9.]+) ps\), tile registers ([-0-9.]+) to ([-0-9.]+) ps, all ([-0-9.]+) ps", line)
            if match:
                rows[("spread", "top registers")] = float(match.group(3))
                rows[("spread", "all registers, tiles' included")] = float(match.group(6))
                continue
            match = re.match(rf"{corner} clock network power ([-0-9.]+) mW", line)
            if match:
                rows[("power", "clock network (mW)")] = float(match.group(1))
    if not rows:
        sys.exit(f"nothing read from {path}")
    return rows


for corner in ("SS", "TT", "FF"):
    tables = [read(directory, corner) for _, directory in runs]
    keys = []
    for table in tables:
        for key in table:
            if key not in keys:
                keys.append(key)
    order = {"tile pin": 0, "group mean": 1, "spread": 2, "power": 3}
    keys.sort(key=lambda key: (order[key[0]], key[1] if key[0] != "group mean" else re.sub(r"(\d+)$", lambda m: m.group(1).zfill(3), key[1])))
    print(f"{corner}\n{'~' * len(corner)}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Item\n     - Pin or group")
    for name, _ in runs:
        print(f"     - ``{name}``")
    for key in keys:
        print(f"   * - {key[0]}\n     - {key[1]}")
        for table in tables:
            value = table.get(key)
            digits = 2 if key[0] == "power" else 1
            print(f"     - {value:.{digits}f}" if value is not None else "     - (none)")
    print()
