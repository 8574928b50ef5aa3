#!/bin/sh
# Engine unit testbench: tb/unit/run_engine_tb.sh [BUILD_DIRECTORY]
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/engine_tb}
failed=0

# Build for one TAPS and run the given tests from its directory
run_taps() {
  taps=$1
  shift
  work=$build/taps$taps
  mkdir -p "$work"
  python3 "$root/tb/unit/gen_engine_cases.py" "$work/cases" "$taps"

  verilator --binary --timing -j 3 -Wno-fatal --x-assign unique --x-initial unique \
    --top-module npd_engine_tb -GTAPS="$taps" --Mdir "$work/obj" -o npd_engine_tb \
    "$root/rtl/common/npd_sync.sv" \
    "$root/tb/unit/ICGx1_ASAP7_75t_R.sv" \
    "$root/rtl/common/npd_clock_gate.sv" \
    "$root/rtl/top/npd_engine_store.sv" \
    "$root/rtl/top/npd_engine_corr.sv" \
    "$root/rtl/top/npd_engine_update.sv" \
    "$root/rtl/top/npd_engine_sender.sv" \
    "$root/rtl/top/npd_engine_transfer.sv" \
    "$root/rtl/top/npd_engine.sv" \
    "$root/rtl/top/npd_read_bus.sv" \
    "$root/tb/fakeregfile_128x64.sv" \
    "$root/tb/unit/npd_engine_tb.sv" > "$work/verilate.log" 2>&1

  for test in "$@"; do
    # Registers without a reset start from random values.
    (cd "$work" && ./obj/npd_engine_tb +verilator+rand+reset+2 +verilator+seed+7 \
      +test="$test" +period_ns=2.5 > "$test.log" 2>&1) || true
    result=$(grep "BENCH" "$work/$test.log" | tail -n 1)
    echo "TAPS=$taps $test: $result"
    grep -h "FIGURE\|ERROR" "$work/$test.log" | head -n 12
    [ "$result" = "BENCH PASS" ] || failed=1
  done
}

run_taps 24 basic config timeout race release clear gated reset
run_taps 25 basic config gated
run_taps 16 basic
run_taps 28 basic
exit $failed
