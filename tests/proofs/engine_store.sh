#!/usr/bin/env bash
# k-induction proof, once for each row, that the coefficient store whose turn
# a clear restarts gives the phase of release 1.2's store, and its heads
# wherever the word at the head has been written since the last clear, then
# the bad copies, each of which must fail. Release 1.2's unit is the copy
# committed beside this script.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/proofs/gating_lib.sh

out=build/proofs/engine_store
rtl=rtl/top/npd_engine_store.sv
copy=$out/npd_engine_store.sv
proof=engine_store.sby
rm -rf "$out"
mkdir -p "$out"

for row in 0 1 2 3 4 5 6 7; do
    check "restarted_row$row" PASS "row$row"
done
check row_misses_word_0 FAIL bad "s/assign row_open = row_write || rst;/assign row_open = (row_write \&\& !at_head[0]) || rst;/"
check row_shut_in_reset FAIL bad "s/assign row_open = row_write || rst;/assign row_open = row_write;/"
check row_shut_in_test FAIL bad "/u_row_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b0)/"
check row_open_in_test FAIL bad "/u_row_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b1)/"
check row_open_for_any_write FAIL bad "s/assign row_open = row_write || rst;/assign row_open = write_en || rst;/"
check turn_not_restarted FAIL bad "s/if (clear || turn >= 5'(TAPS - 1)) begin/if (turn >= 5'(TAPS - 1)) begin/"
check turn_restarted_by_reset FAIL bad "s/if (clear || turn >= 5'(TAPS - 1)) begin/if (rst || clear || turn >= 5'(TAPS - 1)) begin/"
check restart_without_valid_argument FAIL loose

[ "$failures" -eq 0 ]
