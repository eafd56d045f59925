#!/usr/bin/env python3
"""Writes the cases of tests/cases/clock_slew from the figures of a run of
scripts/clock_slew.tcl: for each file, the three slowest pins of each class
and a new end line. Usage: trim_figures.py FIGURES_DIR OUT_DIR LEVEL"""
import csv
import pathlib
import sys

source, out, level = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3]
out.mkdir(parents=True, exist_ok=True)
for path in sorted(source.glob(f"{level}_*_*.csv")):
    rows = list(csv.reader(open(path, newline="")))
    header, body = rows[0], [row for row in rows[1:] if row[0] != "end"]
    kept = []
    for kind in dict.fromkeys(row[0] for row in body):
        members = sorted((row for row in body if row[0] == kind),
                         key=lambda row: -max(float(row[3]), float(row[4])))
        kept += members[:3]
    with open(out / path.name, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(kept)
        writer.writerow(["end", len(kept), "", "", ""])
