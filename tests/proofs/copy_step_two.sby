# prove: k-induction on the mutant with the state invariant
# outputs: bounded check of the outputs alone, for the bad copy
[tasks]
prove
outputs

[options]
prove: mode prove
prove: depth 4
outputs: mode bmc
outputs: depth 12

[engines]
smtbmc yices

[script]
prove: read_slang --top copy_step_two_miter npd_coef_shadow.sv npd_coef_shadow_mutant.sv copy_step_two_miter.sv
outputs: read_slang --top copy_step_two_miter -G INVARIANT=0 npd_coef_shadow.sv npd_coef_shadow_mutant.sv copy_step_two_miter.sv
prep -top copy_step_two_miter
setundef -zero -init
async2sync
dffunmap

[files]
../../rtl/lane/npd_coef_shadow.sv
../../build/proofs/copy_step_two/npd_coef_shadow_mutant.sv
copy_step_two_miter.sv
