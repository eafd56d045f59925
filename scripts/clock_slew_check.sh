#!/usr/bin/env bash
# make clock-slew-check: the slew at every pin of each level's clock network
# on its final netlist and sign-off's extraction, at SS, TT and FF, in func
# and shift (scripts/clock_slew.tcl), against the clock-path transition
# limit of the level's SDC (scripts/clock_slew_check.py), and the top's
# insertion delays, arrivals by group and clock power at each corner
# (scripts/clock_tree_report.tcl), which fail only when they cannot be read.
#   BUILD    build folder holding the final databases and sign-off's runs
#   OUT      report folder
#   JOBS     sessions run side by side (one thread each)
set -u
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
OUT=${OUT:-$BUILD/clock_slew}
JOBS=${JOBS:-6}
LIBRARY_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
rm -rf "$OUT"
mkdir -p "$OUT/figures"

libs() {
    local corner=$1 family vt
    for family in AO INVBUF OA SEQ SIMPLE; do
        for vt in LVT SLVT; do
            ls "$LIBRARY_DIR"/asap7sc7p5t_${family}_${vt}_${corner}_nldm_* 2>/dev/null
        done
    done | tr '\n' ' '
}
view() {
    case $1 in SS) echo slow ;; TT) echo typical ;; FF) echo fast ;; esac
}

# one line for each session: level mode corner, and the top's tree report
# (scripts/clock_tree_report.tcl) at each corner in func
jobs_file=$OUT/sessions
: > "$jobs_file"
for corner in SS TT FF; do
    echo "tree func $corner" >> "$jobs_file"
done
for level in pxd_tile pxd_top; do
    for mode in func shift; do
        for corner in SS TT FF; do
            echo "$level $mode $corner" >> "$jobs_file"
        done
    done
done

session() {
    local level=$1 mode=$2 corner=$3 netlist blocks=""
    if [ "$level" = tree ]; then
        TREE_LIBS="$(libs "$corner")" TREE_BLOCK="$BUILD/pxd_tile/abstract/pxd_tile_$(view "$corner").lib" \
          TREE_NETLIST="$BUILD/pxd_top/results/6_final.v" TREE_SPEF="$BUILD/signoff/pxd_top/parasitics/$corner.spef" \
          TREE_SDC=constraints/pxd_top.func.sdc TREE_CORNER=$corner \
          sta -no_init -no_splash -threads 1 -exit scripts/clock_tree_report.tcl > "$OUT/pxd_top_tree_$corner.log" 2>&1
        return
    fi
    if [ "$level" = pxd_tile ]; then
        netlist=$BUILD/pxd_tile/results/asap7/pxd_tile/base/6_final.v
    else
        netlist=$BUILD/pxd_top/results/6_final.v
        blocks=$BUILD/pxd_tile/abstract/pxd_tile_$(view "$corner").lib
    fi
    for file in "$netlist" "$BUILD/signoff/$level/parasitics/$corner.spef" $blocks; do
        if [ ! -s "$file" ]; then
            echo "clock_slew: missing $file" > "$OUT/figures/${level}_${mode}_${corner}.log"
            return 1
        fi
    done
    SLEW_LIBS="$(libs "$corner")" SLEW_BLOCKS="$blocks" SLEW_NETLIST="$netlist" \
      SLEW_SPEF="$BUILD/signoff/$level/parasitics/$corner.spef" SLEW_SDC="constraints/$level.$mode.sdc" \
      SLEW_OUT="$OUT/figures/${level}_${mode}_${corner}.csv" \
      sta -no_init -no_splash -threads 1 -exit scripts/clock_slew.tcl > "$OUT/figures/${level}_${mode}_${corner}.log" 2>&1
}
export -f session libs view
export BUILD OUT LIBRARY_DIR
# a failed session leaves no complete CSV, which the check reports
xargs -P "$JOBS" -L 1 bash -c 'session "$@" || echo "session failed: $*"' _ < "$jobs_file"

status=0
for level in pxd_tile pxd_top; do
    classes="--class port --class buffer_input --class buffer_output --class gate_input --class gate_output --class register_clock"
    [ "$level" = pxd_top ] && classes="$classes --class tile_clock"
    figures=""
    for mode in func shift; do
        for corner in SS TT FF; do
            figures="$figures --figures $mode $corner $OUT/figures/${level}_${mode}_${corner}.csv"
        done
    done
    # shellcheck disable=SC2086
    python3 scripts/clock_slew_check.py --level "$level" --sdc "constraints/$level.sdc" \
      --mode func --mode shift --corner SS --corner TT --corner FF $classes $figures \
      --out "$OUT/$level.rpt" > /dev/null || status=1
    grep -v '^FAIL' "$OUT/$level.rpt" | grep -v '^  ' | tail -n 2
    grep -c '^FAIL' "$OUT/$level.rpt" | sed "s/^/$level failures: /"
done
# the tree report: each corner's must have ended
for corner in SS TT FF; do
    if grep -q '^clock_tree_report: done' "$OUT/pxd_top_tree_$corner.log"; then
        grep -v '^Warning' "$OUT/pxd_top_tree_$corner.log" | grep "^$corner " > "$OUT/pxd_top_tree_$corner.rpt"
        grep "^$corner spread\|^$corner clock network power" "$OUT/pxd_top_tree_$corner.rpt"
    else
        echo "pxd_top tree report at $corner did not finish ($OUT/pxd_top_tree_$corner.log)"
        status=1
    fi
done
echo "clock slew check: $( [ $status = 0 ] && echo PASS || echo FAIL)"
exit $status
