#!/bin/bash
# Cases of scripts/clock_slew_check.py: the good case must pass, and each bad
# case must fail with the failure it names. Cases in tests/cases/clock_slew:
# the three slowest pins of each class in every mode and corner of run
# release_1_0_1, cut by tests/clock_slew/trim_figures.py from the figures
# that scripts/clock_slew.tcl wrote on that run's databases.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/clock_slew
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

# check NAME LEVEL DIR SDC [extra arguments]: every mode and corner from DIR
check() {
  local name=$1 level=$2 dir=$3 sdc=$4
  shift 4
  local classes="--class port --class buffer_input --class buffer_output --class gate_input --class gate_output --class register_clock"
  [ "$level" = pxd_top ] && classes="$classes --class tile_clock"
  local figures=""
  for mode in func shift; do
    for corner in SS TT FF; do
      figures="$figures --figures $mode $corner $dir/${level}_${mode}_${corner}.csv"
    done
  done
  # shellcheck disable=SC2086
  python3 "$root/scripts/clock_slew_check.py" --level "$level" --sdc "$sdc" \
    --mode func --mode shift --corner SS --corner TT --corner FF $classes $figures "$@" > "$work/$name.log" 2>&1
}
expect() {  # name expected-status pattern level dir sdc [extra]
  local name=$1 expected=$2 pattern=$3
  shift 3
  check "$name" "$@"
  local status=$?
  if [ "$status" != "$expected" ]; then
    echo "FAIL $name: exit $status, $expected expected"; grep '^FAIL\|PASS' "$work/$name.log" | head -5; failed=1
  elif ! grep -q -- "$pattern" "$work/$name.log"; then
    echo "FAIL $name: no line matching '$pattern'"; failed=1
  else
    echo "ok   $name: exit $status, $(grep -m1 -- "$pattern" "$work/$name.log")"
  fi
}
copy() {  # a writable copy of the cases
  rm -rf "$work/$1"
  cp -r "$cases" "$work/$1"
}
sdc_tile=$root/constraints/pxd_tile.sdc
sdc_top=$root/constraints/pxd_top.sdc

# the tile of release 1.0.1: every pin within the limit
expect good 0 '^clock slew check pxd_tile: PASS' pxd_tile "$cases" "$sdc_tile"

# the top of release 1.0.1: the trunk's first inputs across half the spine
expect release_1_0_1 1 'func SS: clock_trunk_0_buffer/A (BUFx12f_ASAP7_75t_L, buffer_input) 158.6 ps over 79 ps' \
  pxd_top "$cases" "$sdc_top"

# the slowest register clock pin of one file slowed to 79.5 ps, just over the limit
copy slowed
python3 - "$work/slowed/pxd_tile_shift_FF.csv" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines()
for index, line in enumerate(lines):
    if line.startswith("register_clock,"):
        fields = line.split(",")
        fields[3] = "79.500"
        lines[index] = ",".join(fields)
        break
open(path, "w").write("\n".join(lines) + "\n")
PY
expect slowed 1 'shift FF: .* (.*, register_clock) 79.5 ps over 79 ps' pxd_tile "$work/slowed" "$sdc_tile"

# a corner missing
copy no_corner
rm "$work/no_corner/pxd_tile_func_TT.csv"
expect no_corner 1 'cannot read .*pxd_tile_func_TT.csv' pxd_tile "$work/no_corner" "$sdc_tile"

# a file cut short: no end line
copy cut
sed -i '$d' "$work/cut/pxd_tile_func_SS.csv"
expect cut 1 'no end line (file cut short)' pxd_tile "$work/cut" "$sdc_tile"

# a slew that does not parse
copy unparsed
sed -i '2s/,[0-9.]*,\([0-9.]*\)$/,fast,\1/' "$work/unparsed/pxd_tile_func_SS.csv"
expect unparsed 1 "unreadable slew 'fast'" pxd_tile "$work/unparsed" "$sdc_tile"

# a class missing: no clock gate output in one file
copy no_class
sed -i '/^gate_output,/d' "$work/no_class/pxd_top_shift_TT.csv"
count=$(($(wc -l < "$work/no_class/pxd_top_shift_TT.csv") - 2))
sed -i "\$s/^end,[0-9]*,/end,$count,/" "$work/no_class/pxd_top_shift_TT.csv"
expect no_class 1 'shift TT: no pin of class gate_output' pxd_top "$work/no_class" "$sdc_top"

# an SDC without the clock-path limit
grep -v 'set_max_transition -clock_path' "$sdc_tile" > "$work/no_limit.sdc"
expect no_limit 1 "expected one 'set_max_transition -clock_path N \[get_clocks clk\]', found 0" \
  pxd_tile "$cases" "$work/no_limit.sdc"

exit $failed
