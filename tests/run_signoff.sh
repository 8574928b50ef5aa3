#!/usr/bin/env bash
# Sign-off run: both levels from the checkout to GDS, `signoff` on each level,
# then the project's own checks on the final layouts and their bad inputs.
# Steps that don't depend on each other run side by side.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
rm -rf "$out"
mkdir -p "$out"
cores=${SIGNOFF_CORES:-8}

# Each step leaves its log and a result file, so steps can run in the background
step() {
    local name=$1
    shift
    echo "=== $name: start $(date +%H:%M:%S): $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "$out/$name.result"
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$out/$name.result"
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -25 "$out/$name.log"
    fi
}

# Only SIGNOFF PASS is signed off; OPEN still counts as a miss here
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF PASS'
}

steps() {
    for name in "$@"; do
        step "$name" make "$name"
    done
}

# Lane to GDS and its views
step lane_gds make gds-lane abstract-lane image-lane-route

# The lane's sign-off and own checks beside the top's flow
step lane_signoff verdict "$out/lane.signoff" signoff run signoff/npd_lane.toml -j 4 &
lane_signoff=$!
steps scan-shift-lane four-state-lane lane-utilisation check-floorplan-lane-final scan-shift-fails \
    four-state-fails lane-utilisation-fails slvt-share-fails check-floorplan-fails &
lane_checks=$!
step top_gds make gds-top image-top-route
wait $lane_signoff

# The top's sign-off reads the lane's whole run
step top_signoff verdict "$out/top.signoff" signoff run signoff/npd_top.toml -j "$cores" &
top_signoff=$!
# Four groups side by side: the flat timing sessions and their bad inputs
# (the two -fails targets write the same bad copies, so they stay in one
# group), the idle power simulations, the top's four-state bad input (as
# long as the check itself), and the rest
steps flat-timing flat-timing-fails clock-report-fails &
flat_checks=$!
steps idle-power idle-power-fails &
idle_checks=$!
steps four-state-top-fails &
four_state_fails=$!
steps scan-shift-top four-state-top clock-report slvt-share well-taps pin-positions \
    check-floorplan-top-final well-taps-fails pin-positions-fails
wait $four_state_fails
wait $flat_checks
wait $idle_checks
wait $lane_checks
wait $top_signoff

passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
for result in $(grep -l '^FAIL' "$out"/*.result); do
    echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
