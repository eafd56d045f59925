#!/usr/bin/env bash
# checks made on every landing: function, coverage and mutants at both
# levels, the tile flow through placement with its own checks, early
# sign-off of the constraints at both levels, the tile's proofs and the
# cases of the view check and of the clock slew check
set -u
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"

tile_results=build/pxd_tile/results/asap7/pxd_tile/base

step() {
    local name=$1
    shift
    if "$@" > "$log/$name.log" 2>&1; then
        echo "pass" > "$log/$name.result"
    else
        echo "fail" > "$log/$name.result"
    fi
}

# function: signoff runs on 3 cores each
function_checks() {
    step xcheck scripts/xcheck.sh
    step tile_function signoff run signoff/pxd_tile.toml --only lock,design,bench -j 3 --out build/signoff/ci_tile_function
    step top_function signoff run signoff/pxd_top.toml --only lock,design,bench -j 3 --out build/signoff/ci_top_function
    step tile_coverage signoff run signoff/pxd_tile.toml --only coverage -j 3 --out build/signoff/ci_tile_coverage
    step top_coverage signoff run signoff/pxd_top.toml --only coverage -j 3 --out build/signoff/ci_top_coverage
    step top_mutants signoff run signoff/pxd_top.toml --only mutants -j 3 --out build/signoff/ci_top_mutants
    step tile_mutants signoff run signoff/pxd_tile.toml --only mutants -j 3 --out build/signoff/ci_tile_mutants
}

# layout: the tile flow on 8 cores, then the top's synthesis on 4
layout_checks() {
    step tile_place make tile-place
    [ -f "$tile_results/3_place.odb" ] || return 0
    step tile_flow_gate make tile-ci
    step tile_floorplan make tile-check
    step tile_early signoff run signoff/pxd_tile.toml --early "$tile_results/3_place.odb" --out build/signoff/ci_tile_early
    step tile_abstract make tile-abstract-placed
    step top_synth make top-synth TILE_VIEWS="$PWD/build/pxd_tile/abstract_placed"
    [ -f build/pxd_top/results/1_2_yosys.v ] || return 0
    step top_early signoff run signoff/pxd_top.toml --early build/pxd_top/results/1_2_yosys.v --out build/signoff/ci_top_early
}

# proofs of the tile's tag-buffer invariant, two tasks at a time, and the
# view check's and the clock slew check's own cases
proof_checks() {
    step proofs make -j2 proofs
    step view_check_cases make view-check-tests
    step clock_slew_cases make clock-slew-tests
}

function_checks &
layout_checks &
proof_checks &
wait

expected="xcheck tile_function top_function tile_coverage top_coverage top_mutants tile_mutants tile_place tile_flow_gate tile_floorplan tile_early tile_abstract top_synth top_early proofs view_check_cases clock_slew_cases"
passed=0
failed=0
for name in $expected; do
    result=$(cat "$log/$name.result" 2>/dev/null || echo "not run")
    echo "$result $name"
    if [ "$result" = "pass" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 25 "$log/$name.log" 2>/dev/null
    fi
done

echo "landing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
