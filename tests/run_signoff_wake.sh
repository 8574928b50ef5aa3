#!/usr/bin/env bash
# Release 1.1 sign-off run: release 1.0's levels to GDS, the wake marker ECO on
# the released top, `signoff` on the ECO's configuration, and the project's
# own checks on the ECO's layout with their bad inputs.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_wake_run
rm -rf "$out"
mkdir -p "$out"
cores=${SIGNOFF_CORES:-8}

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

# Release 1.0's lane with its sign-off, which stands for the lane in 1.1
step lane_gds make gds-lane abstract-lane
step lane_signoff verdict "$out/lane.signoff" signoff run signoff/npd_lane.toml -j 4 &
lane_signoff=$!

# Release 1.0's top, then the ECO on its final database
step top_gds make gds-top
step wake_gds make wake-source wake-synth wake-gds wake-image
wait $lane_signoff

step wake_signoff verdict "$out/wake.signoff" signoff run signoff/npd_top_wake.toml -j "$cores" &
wake_signoff=$!
step wake_checks make wake-own-checks
wait $wake_signoff

passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
for result in $(grep -l '^FAIL' "$out"/*.result); do
    echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
