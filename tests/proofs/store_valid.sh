#!/usr/bin/env bash
# PDR proof that the engine writes every word of a row after a store clear
# before the row's valid bit is set, and reads as a coefficient only words
# written since the clear, then the bad copies, each of which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/proofs/gating_lib.sh

out=build/proofs/store_valid
proof=store_valid.sby
units="npd_engine_store npd_engine_update npd_engine_transfer npd_engine_sender npd_engine"
rm -rf "$out"
mkdir -p "$out"

# unit FILE: the unit that the next check changes, the others copied as they are
unit() {
    local name
    for name in $units; do
        cp "rtl/top/$name.sv" "$out/$name.sv"
    done
    rtl=rtl/top/$1.sv
    copy=$out/$1.sv
}

unit npd_engine
check valid_rows_written PASS prove
check valid_rows_reached PASS reach
unit npd_engine_update
check disabled_tap_not_written FAIL bmc "s/assign write_en = pending \&\& /assign write_en = pending \&\& tap_en[pending_tap - 5'd1] \&\& /"
check unwritten_word_read FAIL bmc "s/assign read_fresh = pair_valid || read_tap < sweep;/assign read_fresh = 1'b1;/"
unit npd_engine
check window_reads_invalid_row FAIL bmc "s/assign window_word = valid\[win_pair\] \&\& /assign window_word = /"
check clear_cancels_nothing FAIL bmc "s/      cancel <= clearing;/      cancel <= 1'b0;/"
unit npd_engine_store
check turn_not_restarted FAIL bmc "s/if (clear || turn >= 5'(TAPS - 1)) begin/if (turn >= 5'(TAPS - 1)) begin/"

[ "$failures" -eq 0 ]
