#!/usr/bin/env python3
"""Worst static drop over the scatter's cells of each tile instance, under the virus and under the sustained workload."""

import argparse
import json
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def load(folder):
    table = folder / "table.json"
    if not table.exists():
        sys.exit(f"FAIL no {table}")
    figures = json.loads(table.read_text())
    return figures["run"], {row["instance"]: row for row in figures["instances"]}


def cell(value):
    return "missing" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--virus", type=Path, default=Path("build/instance_ir"))
    parser.add_argument("--workload", type=Path, default=Path("build/instance_ir_workload"))
    parser.add_argument("--out", type=Path, default=Path("build/instance_ir_workload"))
    options = parser.parse_args()

    virus_run, virus = load(options.virus)
    workload_run, workload = load(options.workload)
    if (virus_run, workload_run) != ("virus", "workload"):
        sys.exit(f"FAIL expected the virus and the workload, found {virus_run} and {workload_run}")

    rows, problems = [], []
    for name in sorted(set(virus) | set(workload)):
        for rail in RAILS:
            figures = {}
            for run, table in (("virus", virus), ("workload", workload)):
                row = table.get(name, {})
                figures[run] = (row.get(f"scatter_{rail}"), row.get(rail), row.get(f"scatter_cells_{rail}"))
            if any(value is None for run in figures for value in figures[run][:2]):
                problems.append(f"{name} {rail}: a figure is missing")
                binds = "missing"
            else:
                binds = "workload" if figures["workload"][0] > figures["virus"][0] else "virus"
            rows.append({"instance": name, "rail": rail, "binds": binds,
                         "virus_scatter": figures["virus"][0], "workload_scatter": figures["workload"][0],
                         "virus_tile": figures["virus"][1], "workload_tile": figures["workload"][1],
                         "cells": figures["virus"][2]})

    header = ["instance", "rail", "scatter, virus (%)", "scatter, workload (%)", "binds",
              "tile, virus (%)", "tile, workload (%)"]
    body = [[row["instance"], row["rail"], cell(row["virus_scatter"]), cell(row["workload_scatter"]), row["binds"],
             cell(row["virus_tile"]), cell(row["workload_tile"])] for row in rows]
    widths = [max(len(line[index]) for line in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    text = "\n".join(lines) + "\n"

    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "scatter.rst").write_text(text)
    (options.out / "scatter.json").write_text(json.dumps({"virus": str(options.virus),
                                                          "workload": str(options.workload),
                                                          "rows": rows}, indent=2) + "\n")
    print(text, end="")
    cells = sorted({row["cells"] for row in rows if row["cells"]})
    print(f"scatter cells by name: {', '.join(str(count) for count in cells)} per instance")

    for rail in RAILS:
        known = [row for row in rows if row["rail"] == rail and row["binds"] != "missing"]
        if known:
            worst = max(known, key=lambda row: max(row["virus_scatter"], row["workload_scatter"]))
            print(f"{rail}: worst scatter drop {max(worst['virus_scatter'], worst['workload_scatter']):.3f} % "
                  f"in {worst['instance']} under the {worst['binds']}; "
                  f"the workload binds in {sum(row['binds'] == 'workload' for row in known)} of {len(known)} instances")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
