#!/usr/bin/env bash
# four-state simulation in icarus: no control output unknown after reset
# usage: scripts/xcheck.sh [rtl folder]
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=build/xcheck
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('designs/pxd_top.json'))['files']))")
sources=()
for file in $files; do
    sources+=("$rtl/$(basename "$file")")
done

iverilog -g2012 -o "$out/xcheck.vvp" -s pxd_xcheck_tb tb/cells/ICGx1_ASAP7_75t_L.v "${sources[@]}" tb/pxd_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q "^XCHECK PASS" "$out/xcheck.log"
