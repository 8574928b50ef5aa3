#!/usr/bin/env bash
# Proofs that the lane's gated sequencer and snapshot writer match release
# 1.1's ungated units at their outputs and that each gate opens only for its
# own term, its reset or scan_en, then bad copies that must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/lane_gates
mkdir -p "$out"

# Release 1.1's units, renamed
# The copies in tests/proofs/release_1_1 carry one line of their own above
# the released text, so the proofs run in a clone without the release
# commit. Where that commit is at hand, the copies must match it.
for unit in npd_coef_shadow npd_snapshot_writer; do
    sed "s/^module $unit /module ${unit}_ungated /" "tests/proofs/release_1_1/$unit.sv" \
        > "$out/${unit}_ungated.sv"
    if ! grep -q "^module ${unit}_ungated " "$out/${unit}_ungated.sv"; then
        echo "FAIL: no module $unit in tests/proofs/release_1_1/$unit.sv"
        exit 1
    fi
    if git cat-file -e "5376641:rtl/lane/$unit.sv" 2> /dev/null \
        && ! cmp -s <(tail -n +2 "tests/proofs/release_1_1/$unit.sv") <(git show "5376641:rtl/lane/$unit.sv"); then
        echo "FAIL: tests/proofs/release_1_1/$unit.sv differs from rtl/lane/$unit.sv at 5376641"
        exit 1
    fi
done

# verdict NAME SBY TASK: PASS, FAIL or ERROR from the run's status file
verdict() {
    local name=$1
    local sby=$2
    local task=$3
    rm -rf "$out/$name"
    (cd tests/proofs && sby -f -d "../../$out/$name" "$sby" "$task" > "../../$out/$name.log" 2>&1)
    for result in PASS FAIL ERROR; do
        if [ -e "$out/$name/$result" ]; then
            echo "$result"
            return
        fi
    done
    echo "ERROR"
}

# changed TASK UNIT NAME SED-EXPRESSION: a changed copy's verdict, ERROR if
# the edit missed
changed() {
    local task=$1
    local unit=$2
    local name=$3
    local change=$4
    sed -e "$change" "rtl/lane/$unit.sv" > "$out/${unit}_bad.sv"
    if cmp -s "rtl/lane/$unit.sv" "$out/${unit}_bad.sv"; then
        echo "ERROR"
        return
    fi
    cp "$out/${unit}_bad.sv" "$out/$name.sv"
    verdict "$name" "${unit#npd_}_gates.sby" "$task"
}

failed=0

# expect NAME WANTED GOT, naming the first failed assertion
expect() {
    local where=""
    local place
    place=$(grep -m1 -o "failed assertion .* at [^ ]*" "$out/$1.log" 2> /dev/null | sed 's/.* at //')
    if [ -n "$place" ]; then
        local file=${place%%:*}
        local line=${place#*:}
        line=${line%%.*}
        where=", assertion $file:$line: $(sed -n "${line}p" "tests/proofs/$file" | sed 's/^ *//')"
    fi
    echo "$1: $3 (wanted $2, log $out/$1.log$where)"
    if [ "$3" != "$2" ]; then
        failed=1
    fi
}

# Sequencer
expect coef_shadow PASS "$(verdict coef_shadow coef_shadow_gates.sby prove)"
expect coef_shadow_last_build_step FAIL "$(changed bad npd_coef_shadow coef_shadow_last_build_step \
    's/^\(  assign shadow_enable = .*\) | building | rst;/\1 | (building \& ~build_last) | rst;/')"
expect coef_shadow_table_on_taps_step FAIL "$(changed bad npd_coef_shadow coef_shadow_table_on_taps_step \
    's/^  assign table_enable = copy_step_one | rst;/  assign table_enable = copy_step_two | rst;/')"
expect coef_shadow_taps_shut_in_reset FAIL "$(changed bad npd_coef_shadow coef_shadow_taps_shut_in_reset \
    's/^  assign taps_enable = copy_step_two | rst;/  assign taps_enable = copy_step_two;/')"
expect coef_shadow_open_in_scan FAIL "$(changed bad npd_coef_shadow coef_shadow_open_in_scan \
    '/u_shadow_gate (/,/);/s/\.scan_en   (scan_en)/.scan_en   (1'"'"'b1)/')"
expect coef_shadow_shut_in_scan FAIL "$(changed bad npd_coef_shadow coef_shadow_shut_in_scan \
    '/u_shadow_gate (/,/);/s/\.scan_en   (scan_en)/.scan_en   (1'"'"'b0)/')"

# Gates opened by a wider term than their own
expect coef_shadow_open_for_any_command FAIL "$(changed bad npd_coef_shadow coef_shadow_open_for_any_command \
    's/^  assign shadow_enable = (cmd_valid & (cmd_op == OP_WRITE)) | building | rst;/  assign shadow_enable = cmd_valid | building | rst;/')"
expect coef_shadow_one_open_for_table_step FAIL "$(changed bad npd_coef_shadow coef_shadow_one_open_for_table_step \
    's/^\(  assign one_enable = .*\) | rst;/\1 | copy_step_one | rst;/')"
expect coef_shadow_table_open_for_taps_step FAIL "$(changed bad npd_coef_shadow coef_shadow_table_open_for_taps_step \
    's/^  assign table_enable = copy_step_one | rst;/  assign table_enable = copy_step_one | copy_step_two | rst;/')"
expect coef_shadow_taps_open_for_every_commit FAIL "$(changed bad npd_coef_shadow coef_shadow_taps_open_for_every_commit \
    's/^  assign taps_enable = copy_step_two | rst;/  assign taps_enable = copy_step_two | commit_step_two | rst;/')"

# Snapshot writer
expect snapshot_writer PASS "$(verdict snapshot_writer snapshot_writer_gates.sby prove)"
expect snapshot_writer_first_byte FAIL "$(changed bad npd_snapshot_writer snapshot_writer_first_byte \
    's/^  assign word_enable = capturing | rst;/  assign word_enable = (capturing \& (count != 10'"'"'d0)) | rst;/')"
expect snapshot_writer_shut_in_reset FAIL "$(changed bad npd_snapshot_writer snapshot_writer_shut_in_reset \
    's/^  assign word_enable = capturing | rst;/  assign word_enable = capturing \& ~rst;/')"
expect snapshot_writer_open_in_scan FAIL "$(changed bad npd_snapshot_writer snapshot_writer_open_in_scan \
    '/u_word_gate (/,/);/s/\.scan_en   (scan_en)/.scan_en   (1'"'"'b1)/')"
expect snapshot_writer_open_before_capture FAIL "$(changed bad npd_snapshot_writer snapshot_writer_open_before_capture \
    's/^  assign word_enable = capturing | rst;/  assign word_enable = capturing | pending[1] | rst;/')"
expect snapshot_writer_open_while_ready FAIL "$(changed bad npd_snapshot_writer snapshot_writer_open_while_ready \
    's/^  assign word_enable = capturing | rst;/  assign word_enable = capturing | snap_ready | rst;/')"

# The word register has no reset and loads only while capturing, so the word
# gate's rst term changes no output.
expect snapshot_writer_no_reset_term PASS "$(changed variant npd_snapshot_writer snapshot_writer_no_reset_term \
    's/^  assign word_enable = capturing | rst;/  assign word_enable = capturing;/')"

exit $failed
