#!/usr/bin/env bash
# Own checks of release 1.0 on the wake ECO's layout, each with its bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/wake/run
rm -rf "$out"
mkdir -p "$out"

step() {
    local name=$1
    local start=$SECONDS
    echo "=== $name: start $(date +%H:%M:%S)"
    if make --no-print-directory "$name" > "$out/$name.log" 2>&1; then
        echo "PASS $((SECONDS - start))" > "$out/$name.result"
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        echo "FAIL $((SECONDS - start))" > "$out/$name.result"
        echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -15 "$out/$name.log"
    fi
}

steps() {
    for name in "$@"; do
        step "$name"
    done
}

# Simulations and the GDS check beside one OpenROAD or sta check at a time,
# so that no more than two sessions run together
steps scan-shift-wake four-state-wake scan-shift-wake-fails four-state-wake-fails \
    well-taps-wake well-taps-wake-fails &
simulations=$!
steps check-floorplan-wake check-floorplan-wake-fails slvt-share-wake slvt-share-wake-fails \
    flat-timing-wake flat-timing-wake-fails clock-report-wake clock-report-wake-fails \
    idle-power-wake idle-power-wake-fails
wait $simulations

passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
for result in $(grep -l '^FAIL' "$out"/*.result); do
    echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
