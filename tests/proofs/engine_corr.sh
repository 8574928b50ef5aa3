#!/usr/bin/env bash
# k-induction proof that the correlation unit with its gated buffer one gives
# the outputs of release 1.1's, then the bad copies, each of which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/proofs/gating_lib.sh

out=build/proofs/engine_corr
rtl=rtl/top/npd_engine_corr.sv
copy=$out/npd_engine_corr.sv
proof=engine_corr.sby
rm -rf "$out"
mkdir -p "$out"
released "$rtl" npd_engine_corr "$out" || exit 1

check gated PASS prove
check buffer_misses_last_pass FAIL bmc "s/assign buffer_open = pass_end || rst;/assign buffer_open = (pass_end \&\& end_pass != 4'(PASSES - 1)) || rst;/"
check buffer_shut_in_reset FAIL bmc "s/assign buffer_open = pass_end || rst;/assign buffer_open = pass_end;/"
check buffer_shut_in_test FAIL bmc "/u_buffer_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b0)/"
check buffer_open_in_test FAIL bmc "/u_buffer_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b1)/"
check buffer_open_in_sums FAIL bmc "s/assign buffer_open = pass_end || rst;/assign buffer_open = pass_end || sum_valid || rst;/"

[ "$failures" -eq 0 ]
