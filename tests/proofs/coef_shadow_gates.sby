# prove: the gated sequencer against release 1.1's, k-induction on the state
# bad: a bad copy of the gated sequencer, outputs alone, bounded
[tasks]
prove
bad

[options]
prove: mode prove
prove: depth 4
bad: mode bmc
bad: depth 24
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top coef_shadow_gates_miter ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_coef_shadow.sv npd_coef_shadow_ungated.sv coef_shadow_gates_miter.sv
bad: read_slang --top coef_shadow_gates_miter -G INVARIANT=0 ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_coef_shadow.sv npd_coef_shadow_ungated.sv coef_shadow_gates_miter.sv
prep -top coef_shadow_gates_miter

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_lane_clock_gate.sv
prove: ../../rtl/lane/npd_coef_shadow.sv
bad: npd_coef_shadow.sv ../../build/proofs/lane_gates/npd_coef_shadow_bad.sv
../../build/proofs/lane_gates/npd_coef_shadow_ungated.sv
coef_shadow_gates_miter.sv
