#!/usr/bin/env bash
# k-induction proof that the gated snapshot SRAM wrapper reads and holds the
# same data as release 1.1's, then the bad copies, each of which must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/proofs/gating_lib.sh

out=build/proofs/snapshot_ram
rtl=rtl/top/npd_snapshot_ram.sv
copy=$out/npd_snapshot_ram.sv
proof=snapshot_ram.sby
rm -rf "$out"
mkdir -p "$out"
released "$rtl" npd_snapshot_ram "$out" || exit 1

check gated PASS prove
check write_misses_last_word FAIL bmc "s/assign write_open = wen | wrst;/assign write_open = (wen \&\& waddr != 7'd127) | wrst;/"
check read_misses_first_word FAIL bmc "s/assign read_open = ren | rrst;/assign read_open = (ren \&\& raddr != 7'd0) | rrst;/"
check write_shut_in_reset FAIL bmc "s/assign write_open = wen | wrst;/assign write_open = wen;/"
check read_shut_in_reset FAIL bmc "s/assign read_open = ren | rrst;/assign read_open = ren;/"
check write_shut_in_test FAIL bmc "/u_write_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b0)/"
check write_open_in_test FAIL bmc "/u_write_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b1)/"
check read_open_in_test FAIL bmc "/u_read_gate/,/);/s/\.test_mode (test_mode)/.test_mode (1'b1)/"
check read_open_for_writes FAIL bmc "s/assign read_open = ren | rrst;/assign read_open = ren | wen | rrst;/"

[ "$failures" -eq 0 ]
