#!/bin/bash
# Cases of scripts/view_check.py: the good case must pass, and each bad
# case must fail with the failure it names. Cases in tests/cases/view_check.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/view_check
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
check() {
  python3 "$root/scripts/view_check.py" --level pxd_top --out "$work/$1" \
    --corner FF "$2" "$3" "$cases/pxd_top_FF.csv" --macro pxd_tile FF "$cases/pxd_tile_fast.lib" \
    > "$work/$1.log" 2>&1
}
failed=0
expect() {  # name expected-status pattern view min-view
  local name=$1 expected=$2 pattern=$3
  check "$name" "$4" "$5"
  local status=$?
  if [ "$status" != "$expected" ]; then
    echo "FAIL $name: exit $status, $expected expected"; sed -n '/^FAIL\|^PASS/,$p' "$work/$name.log" | head -5; failed=1
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL $name: no line matching '$pattern'"; failed=1
  else
    echo "ok   $name: exit $status, $(grep -m1 -- "$pattern" "$work/$name.log" | sed 's/^- //')"
  fi
}

expect good 0 '^PASS' "$cases/pxd_top_fast.lib" "$cases/pxd_top_fast_min.lib"

# release 1.0's fast view: its clock-tree minimum above its maximum
expect release_1_0 1 'view clock-tree path rise: min 259.84 above max 175.03' \
  "$cases/pxd_top_fast_release_1_0.lib" "$cases/pxd_top_fast_release_1_0.lib"

# one arc scaled by 1.2: the output's rising clock-to-output table
sed '/pin("warp_valid")/,/cell_fall/ s/values("300.00000,302.00000,306.00000")/values("360.00000,362.40000,367.20000")/' \
  "$cases/pxd_top_fast.lib" > "$work/scaled.lib"
cmp -s "$cases/pxd_top_fast.lib" "$work/scaled.lib" && { echo "FAIL scaled: arc not scaled"; failed=1; }
expect scaled 1 'c2o max warp_valid rise max: view 364.27, netlist 303.56' \
  "$work/scaled.lib" "$cases/pxd_top_fast_min.lib"

# corner order: a fast view above the typical one
python3 "$root/scripts/view_check.py" --level pxd_top --out "$work/order" \
  --corner FF "$work/scaled.lib" "$cases/pxd_top_fast_min.lib" "$cases/pxd_top_FF.csv" \
  --corner TT "$cases/pxd_top_fast.lib" "$cases/pxd_top_fast_min.lib" "$cases/pxd_top_FF.csv" \
  --macro pxd_tile FF "$cases/pxd_tile_fast.lib" --macro pxd_tile TT "$cases/pxd_tile_fast.lib" \
  > "$work/order.log" 2>&1
if [ $? = 1 ] && grep -q "max view c2o warp_valid rise: FF 364.27 above TT 303.56" "$work/order.log"; then
  echo "ok   order: exit 1, $(grep -m1 "above TT" "$work/order.log" | sed 's/^- //')"
else
  echo "FAIL order"; failed=1
fi

# the earliest-arrival view given as the latest: above the netlist's minimum by 10 ps
expect swapped 1 'c2o min warp_valid rise min: view 303.56, netlist 293.56' \
  "$cases/pxd_top_fast.lib" "$cases/pxd_top_fast.lib"

# a view without its output
sed '/pin("warp_valid")/,$d' "$cases/pxd_top_fast.lib" > "$work/no_output.lib"
printf '  }\n}\n' >> "$work/no_output.lib"
expect no_output 1 'output warp_valid is in the netlist only' \
  "$work/no_output.lib" "$cases/pxd_top_fast_min.lib"

# a missing view file
expect missing 1 'No such file' "$work/absent.lib" "$cases/pxd_top_fast_min.lib"

# a figures line that does not parse
sed 's/^c2o,warp_valid,rise,max,303.55556,$/c2o,warp_valid,rise,max,fast,/' "$cases/pxd_top_FF.csv" > "$work/bad.csv"
python3 "$root/scripts/view_check.py" --level pxd_top --out "$work/bad_csv" \
  --corner FF "$cases/pxd_top_fast.lib" "$cases/pxd_top_fast_min.lib" "$work/bad.csv" \
  --macro pxd_tile FF "$cases/pxd_tile_fast.lib" > "$work/bad_csv.log" 2>&1
if [ $? = 1 ] && grep -q "value 'fast'" "$work/bad_csv.log"; then
  echo "ok   bad_csv: exit 1, $(grep -m1 "value 'fast'" "$work/bad_csv.log" | sed 's/^- //')"
else
  echo "FAIL bad_csv"; failed=1
fi

exit $failed
