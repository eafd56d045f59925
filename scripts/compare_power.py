#!/usr/bin/env python3
"""Power of the virus against the sustained workload, from two signoff power runs."""

import argparse
import csv
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path


def run_power(level, run, out, cores, defines):
    command = ["signoff", "run", f"signoff/{level}.toml", "--only", "power", "-j", str(cores),
               "-D", f"power_run={run}", "--out", str(out)]
    for define in defines:
        command += ["-D", define]
    subprocess.run(command, check=False)
    report = out / "report.json"
    if not report.exists():
        sys.exit(f"FAIL no report from {' '.join(command)}")
    return json.loads(report.read_text())


def by_unit(out):
    # registers keep their hierarchical names; combinational cells are
    # anonymous after flat synthesis, so units are compared by their
    # registers and their clock buffers
    units = Counter()
    table = out / "power" / "instances.tsv"
    if not table.exists():
        sys.exit(f"FAIL no {table}")
    for row in csv.DictReader(table.open(), delimiter="\t"):
        name = row["instance"]
        watts = float(row["total_w"])
        for unit in ("u_scatter", "u_row_input", "u_warp_queue", "u_tag_buffer", "u_ring_node"):
            if name.startswith(unit + ".") or name.endswith("_" + unit):
                units[f"{unit} registers and clock"] += watts * 1e3
        if name.startswith("u_tile_"):
            units[name.split(".")[0]] += watts * 1e3
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--reuse", action="store_true", help="read earlier runs instead of running")
    parser.add_argument("-D", dest="defines", action="append", default=[], help="NAME=VALUE for the configuration's [vars]")
    parser.add_argument("--folder", default="build/power")
    options = parser.parse_args()

    folder = Path(options.folder)
    figures, units = {}, {}
    for run in ("virus", "workload"):
        out = folder / f"{options.level}.{run}"
        if options.reuse:
            report = json.loads((out / "report.json").read_text())
        else:
            report = run_power(options.level, run, out, options.cores, options.defines)
        power = report.get("figures", {}).get("power_mw")
        if power is None:
            sys.exit(f"FAIL the {run} run gave no power_mw")
        figures[run] = report["figures"]
        units[run] = by_unit(out)

    rows = [("total", figures["virus"]["power_mw"], figures["workload"]["power_mw"])]
    for key in ("sequential_power_mw", "combinational_power_mw", "clock_power_mw"):
        rows.append((key.removesuffix("_power_mw"), figures["virus"][key], figures["workload"][key]))
    for unit in sorted(set(units["virus"]) | set(units["workload"])):
        rows.append((unit, units["virus"][unit], units["workload"][unit]))

    # The target is the whole level and each tile instance in it. Units and
    # power groups are printed to show where the two runs differ.
    short = []
    below = []
    # At the top each tile macro is counted with the fixed power of its own
    # run, so its rows read zero in both runs and say nothing; tiles are then
    # judged by this script at the tile level and by the per-instance runs.
    tiles = [(name, virus, workload) for name, virus, workload in rows if re.fullmatch(r"u_tile_\d+", name)]
    tiles_judged = any(virus > 1e-6 or workload > 1e-6 for _, virus, workload in tiles)
    print(f"{'item':34s} {'virus mW':>10s} {'workload mW':>12s} {'ratio':>7s}")
    for name, virus, workload in rows:
        # tile macros at the top read zero in both runs
        ratio = f"{virus / workload:7.3f}" if workload else f"{'n/a':>7s}"
        judged = name == "total" or (tiles_judged and re.fullmatch(r"u_tile_\d+", name) is not None)
        mark = ""
        if virus < workload:
            mark = "  short" if judged else "  below"
            (short if judged else below).append(name)
        print(f"{name:34s} {virus:10.4f} {workload:12.4f} {ratio}{mark}")

    if below:
        print(f"note: the virus draws less than the workload in {', '.join(below)}")
    if short:
        print(f"FAIL the virus draws less than the workload in: {', '.join(short)}")
        sys.exit(1)
    if tiles_judged:
        print("PASS the virus draws at least as much as the workload in total and in every tile")
    elif tiles:
        print("PASS the virus draws at least as much as the workload in total; "
              "the tiles count with their own runs' fixed power here and are not judged")
    else:
        print("PASS the virus draws at least as much as the workload in total")


main()
