#!/usr/bin/env bash
# make signoff: both levels from RTL to GDS, the whole sign-off of each, the
# project's own checks, and the hand-off views.
# SIGNOFF_ARGS is passed to each whole sign-off run (--record writes its
# figures to runs/signoff.csv), and RUN_NAME names the run in the IR and power
# tables. The tile's sign-off and own checks run while the top is laid out
# (6 cores), the IR of each tile instance under the virus and then under the
# workload beside the top's sign-off (6 and 8 cores), the top's scan shift,
# SLVT share and flat timing beside its power comparison (1, 1, 1 and 8
# cores) once the IR runs are done, and then the IR budget, the pictures and
# the per-tile power (1 core each), and the views' check and the clock-tree
# slew check (6 sessions side by side) before the hand-off.
set -u
cd "$(dirname "$0")/.."
log=build/full_signoff
rm -rf "$log"
mkdir -p "$log"
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

step() {
    local name=$1
    shift
    echo "$(date -u +%H:%M) $name" >&2
    if "$@" > "$log/$name.log" 2>&1; then
        echo "pass" > "$log/$name.result"
    else
        echo "fail" > "$log/$name.result"
    fi
    echo "$(date -u +%H:%M) $name $(cat "$log/$name.result")" >&2
}

passed() {
    [ "$(cat "$log/$1.result" 2>/dev/null)" = "pass" ]
}

# A whole sign-off run passes this script only with SIGNOFF PASS, although
# signoff itself exits 0 on OPEN.
signoff_whole() {
    local level=$1 cores=$2
    # shellcheck disable=SC2086
    signoff run "signoff/$level.toml" -j "$cores" $SIGNOFF_ARGS --out "build/signoff/$level" || return 1
    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
        "build/signoff/$level/report.json"
}

# the tile's layout, then the top's layout beside the tile's sign-off and
# checks, which end before the top's detailed routing starts
step tile_layout make tile-eco tile-abstract
if passed tile_layout; then
    step top_layout make top-eco top-abstract &
    top_job=$!
    step tile_signoff signoff_whole pxd_tile 6
    step tile_floorplan make tile-check
    step tile_scan make tile-scan-check
    step xcheck make xcheck
    step tile_power python3 scripts/compare_power.py pxd_tile --cores 6
    wait "$top_job"
    # the IR of each tile instance (6 cores), under the virus and then
    # under the workload, beside the top's sign-off
    (
        step tile_instance_ir make tile-instance-ir
        step tile_workload_ir make tile-workload-ir
    ) &
    ir_job=$!
fi

# the top's sign-off after the tile's, which its levels check reads
if passed top_layout; then
    step top_signoff signoff_whole pxd_top 8
    step top_floorplan make top-check TOP_CHECK_DB="$PWD/build/pxd_top/results/6_final.odb"
    step top_sources make top-sources-check
    # The IR runs are waited for first, so that their 6 cores and the 11
    # of the checks below never run together.
    if [ -n "${ir_job:-}" ]; then
        wait "$ir_job"
        ir_job=
    fi
    # four independent checks side by side: three of one thread each
    # beside the power comparison's 8
    step top_scan make top-scan-check &
    scan_job=$!
    step vt_share make vt-check &
    vt_job=$!
    step flat_timing make top-flat-timing &
    flat_job=$!
    step top_power python3 scripts/compare_power.py pxd_top --cores 8
    wait "$scan_job" "$vt_job" "$flat_job"
    # the hand-off takes the IR tables, maps and power table from these
    step ir_budget make ir-budget
    step pictures make pictures
    step package_power make package-power
    step view_check make view-check
    step clock_slew make clock-slew-check
    step handoff make handoff
fi
if [ -n "${ir_job:-}" ]; then
    wait "$ir_job"
fi

names="tile_layout top_layout tile_signoff tile_floorplan tile_scan xcheck tile_power tile_instance_ir
tile_workload_ir top_signoff top_floorplan top_sources top_scan vt_share flat_timing top_power ir_budget
pictures package_power view_check clock_slew handoff"
failed=0
for name in $names; do
    result=$(cat "$log/$name.result" 2>/dev/null || echo "not run")
    echo "$result $name"
    if [ "$result" != "pass" ]; then
        failed=$((failed + 1))
        [ -f "$log/$name.log" ] && tail -n 15 "$log/$name.log"
    fi
done
echo "signoff: $(echo $names | wc -w) steps, $failed failed"
[ "$failed" -eq 0 ]
