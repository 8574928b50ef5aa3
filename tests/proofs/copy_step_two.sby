# prove: k-induction on the mutant with the state invariant
# outputs: bounded check of the outputs alone, for the bad copy
[tasks]
prove
outputs

[options]
prove: mode prove
prove: depth 8
outputs: mode bmc
outputs: depth 24
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top copy_step_two_miter ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_coef_shadow.sv npd_coef_shadow_mutant.sv copy_step_two_miter.sv
outputs: read_slang --top copy_step_two_miter -G INVARIANT=0 ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_coef_shadow.sv npd_coef_shadow_mutant.sv copy_step_two_miter.sv
prep -top copy_step_two_miter
setundef -zero -init

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_lane_clock_gate.sv
../../rtl/lane/npd_coef_shadow.sv
../../build/proofs/copy_step_two/npd_coef_shadow_mutant.sv
copy_step_two_miter.sv
