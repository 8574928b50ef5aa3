#!/usr/bin/env bash
# Sign-off run: both levels from the checkout to GDS, `signoff` on each level,
# then the project's own checks on the final layouts and their bad inputs.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_run
mkdir -p "$out"
passed=0
failed=0
failures=()
cores=${SIGNOFF_CORES:-8}

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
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

# Lane
step lane_gds make gds-lane abstract-lane image-lane-route
step lane_signoff verdict "$out/lane.signoff" signoff run signoff/npd_lane.toml -j "$cores"

# Top, which reads the lane's whole run
step top_gds make gds-top image-top-route
step top_signoff verdict "$out/top.signoff" signoff run signoff/npd_top.toml -j "$cores"

# Own checks on the final layouts
for check in scan-shift-lane scan-shift-top four-state-lane four-state-top \
        flat-timing clock-report slvt-share lane-utilisation idle-power; do
    step "$check" make "$check"
done

# Each own check must fail on its bad input
for check in scan-shift four-state flat-timing clock-report slvt-share lane-utilisation idle-power; do
    step "$check-fails" make "$check-fails"
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
