#!/usr/bin/env bash
# make signoff: both levels from RTL to GDS, the whole sign-off of each, the
# project's own checks, and the hand-off views
set -u
cd "$(dirname "$0")/.."
log=build/full_signoff
rm -rf "$log"
mkdir -p "$log"
names=""

step() {
    local name=$1
    shift
    names="$names $name"
    echo "$(date -u +%H:%M) $name" >&2
    if "$@" > "$log/$name.log" 2>&1; then
        echo "pass" > "$log/$name.result"
    else
        echo "fail" > "$log/$name.result"
    fi
}

passed() {
    [ "$(cat "$log/$1.result" 2>/dev/null)" = "pass" ]
}

# A whole sign-off run passes this script only with SIGNOFF PASS, although
# signoff itself exits 0 on OPEN.
signoff_whole() {
    local level=$1
    signoff run "signoff/$level.toml" -j 8 --out "build/signoff/$level" || return 1
    python3 -c "import json, sys; sys.exit(json.load(open(sys.argv[1]))['verdict'] != 'PASS')" \
        "build/signoff/$level/report.json"
}

# layout
step tile_layout make tile-eco tile-abstract
passed tile_layout && step top_layout make top-eco top-abstract

# sign-off, the tile first
step tile_signoff signoff_whole pxd_tile
passed top_layout && step top_signoff signoff_whole pxd_top

# own checks
step xcheck make xcheck
step tile_floorplan make tile-check
passed top_layout && step top_floorplan make top-check
step tile_scan make tile-scan-check
passed top_layout && step top_scan make top-scan-check
passed top_layout && step vt_share make vt-check
passed top_layout && step flat_timing make top-flat-timing
step tile_power python3 scripts/compare_power.py pxd_tile --cores 8
passed top_layout && step top_power python3 scripts/compare_power.py pxd_top --cores 8
step tile_instance_ir make tile-instance-ir

# views for integration
passed top_layout && step handoff make handoff

failed=0
for name in $names; do
    result=$(cat "$log/$name.result")
    echo "$result $name"
    if [ "$result" != "pass" ]; then
        failed=$((failed + 1))
        tail -n 15 "$log/$name.log"
    fi
done
echo "signoff: $(echo $names | wc -w) steps, $failed failed"
[ "$failed" -eq 0 ]
