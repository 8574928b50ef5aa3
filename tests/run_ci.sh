#!/usr/bin/env bash
# CI checks: function at both levels, the lane's flow through global placement,
# the floorplan and scan target check and early constraint checks.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"

# Each step leaves its log and a result file, so that steps can run in the
# background and still be counted at the end
rm -f "$out"/*.result
step() {
    local name=$1
    shift
    echo "=== $name: $*"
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

# signoff prints its verdict last; PARTIAL is the best an --only or --early run gives
verdict() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    tail -1 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF \(PASS\|PARTIAL\)'
}

# The proofs run on one core each beside the rest, since the engine's
# valid-bit proof alone takes about ten minutes.
(
    step lane_gate_proofs make proofs-lane
    step top_gate_proofs make proofs-top
) &
proofs=$!

step model python3 -m model.test_npd_model
step lane_function verdict "$out/lane_function.signoff" \
    signoff run signoff/npd_lane.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/lane_function"
step top_function verdict "$out/top_function.signoff" \
    signoff run signoff/npd_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
step unit_benches make -C tb/unit all lpi-fails top-gates-fails status-cross-fails
step lane_flow make flow-ci
step flow_bad_inputs make bad-inputs
step lane_early verdict "$out/lane_early.signoff" \
    signoff run signoff/npd_lane.toml --early build/npd_lane/3_stitch.odb --out "$out/lane_early"
step top_synth make synth-top
step top_early verdict "$out/top_early.signoff" \
    signoff run signoff/npd_top.toml --early build/npd_top/synth/1_2_yosys.v --out "$out/top_early"

wait $proofs

passed=$(grep -l '^PASS' "$out"/*.result | wc -l)
failed=$(grep -l '^FAIL' "$out"/*.result | wc -l)
for result in $(grep -l '^FAIL' "$out"/*.result); do
    echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 11 ]
