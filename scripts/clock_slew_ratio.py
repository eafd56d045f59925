#!/usr/bin/env python3
"""SS/TT ratio of the output transition of the clock trees' cells, from the
kit's NLDM tables, for the clock-path limit of doc/constraints.rst
(Transition limits). For each cell and edge it prints the ratio over the
whole table and over the entries whose TT transition lies between 30 and
90 ps, and then the smallest ratio of all."""
import glob
import gzip
import os
import re
import sys

LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELLS = [("INVBUF", "BUFx12f_ASAP7_75t_L", "Y"), ("INVBUF", "BUFx12_ASAP7_75t_L", "Y"),
         ("INVBUF", "BUFx4f_ASAP7_75t_L", "Y"), ("INVBUF", "BUFx2_ASAP7_75t_L", "Y"),
         ("SEQ", "ICGx1_ASAP7_75t_L", "GCLK")]


def library(family, corner):
    paths = glob.glob(os.path.join(LIBRARY_DIR, f"asap7sc7p5t_{family}_LVT_{corner}_nldm_*"))
    if len(paths) != 1:
        sys.exit(f"expected one {family} LVT {corner} library in {LIBRARY_DIR}, found {paths}")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as handle:
        return handle.read()


def tables(text, cell, pin):
    start = text.index(f"cell ({cell})")
    end = text.find("\n  cell (", start + 10)
    body = text[start:end]
    body = body[body.index(f"pin ({pin})"):]
    found = {}
    for kind in ("rise_transition", "fall_transition"):
        match = re.search(kind + r'\s*\(\S+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);', body, re.S)
        if not match:
            sys.exit(f"no {kind} table for {cell}/{pin}")
        values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        found[kind] = (match.group(1), match.group(2), values)
    return found


smallest = None
for family, cell, pin in CELLS:
    slow = tables(library(family, "SS"), cell, pin)
    typical = tables(library(family, "TT"), cell, pin)
    for kind in slow:
        if slow[kind][:2] != typical[kind][:2]:
            sys.exit(f"{cell} {kind}: SS and TT tables have different indices")
        pairs = [(s, t) for row_s, row_t in zip(slow[kind][2], typical[kind][2]) for s, t in zip(row_s, row_t)]
        whole = [s / t for s, t in pairs]
        window = [s / t for s, t in pairs if 30 <= t <= 90]
        print(f"{cell:22s} {kind:16s} whole table {min(whole):.3f}..{max(whole):.3f}, "
              f"TT 30-90 ps {min(window):.3f}..{max(window):.3f} ({len(window)} entries)")
        if smallest is None or min(window) < smallest[0]:
            smallest = (min(window), cell, kind)
print(f"smallest ratio (TT 30-90 ps): {smallest[0]:.3f} ({smallest[1]} {smallest[2]}); 60 ps x {smallest[0]:.3f} = {60 * smallest[0]:.1f} ps")
