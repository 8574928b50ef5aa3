#!/usr/bin/env bash
# k-induction proof that the lane sequencer's copy_step_two may be set by
# reset without changing an output, then a bad copy, whose outputs must be
# seen to differ.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/proofs/copy_step_two
mkdir -p "$out"
rtl=rtl/lane/npd_coef_shadow.sv
line=$(grep -n "copy_step_two <= 1'b0;" "$rtl" | cut -d: -f1)
if [ "$(echo "$line" | wc -w)" -ne 1 ]; then
    echo "FAIL: expected one reset line of copy_step_two in $rtl, found: $line"
    exit 1
fi

# prove NAME TASK SED-EXPRESSION: the copy's verdict, PASS, FAIL or ERROR
prove() {
    local name=$1
    local task=$2
    local change=$3
    sed -e 's/^module npd_coef_shadow /module npd_coef_shadow_mutant /' -e "$change" "$rtl" \
        > "$out/npd_coef_shadow_mutant.sv"
    if cmp -s <(sed 's/^module npd_coef_shadow /module npd_coef_shadow_mutant /' "$rtl") \
              "$out/npd_coef_shadow_mutant.sv"; then
        echo "ERROR"
        return
    fi
    (cd tests/proofs && sby -f -d "../../$out/$name" copy_step_two.sby "$task" > "../../$out/$name.log" 2>&1)
    for verdict in PASS FAIL ERROR; do
        if [ -e "$out/$name/$verdict" ]; then
            echo "$verdict"
            return
        fi
    done
    echo "ERROR"
}

# The mutant: set, not cleared, by reset
mutant=$(prove mutant prove "${line}s/copy_step_two <= 1'b0;/copy_step_two <= 1'b1;/")
echo "copy_step_two set by reset: $mutant (log $out/mutant.log)"

# Bad copy: the third copy step follows every COMMIT, flag or not
bad=$(prove bad outputs "s/copy_step_two <= copy_step_one;/copy_step_two <= commit_step_one;/")
echo "bad copy, third step on every COMMIT: $bad (log $out/bad.log)"

[ "$mutant" = PASS ] && [ "$bad" = FAIL ]
