# prove: k-induction, gated correlation unit against release 1.1's
# bmc: bounded search for a difference, for the bad copies
[tasks]
prove
bmc

[options]
multiclock on
prove: mode prove
prove: depth 2
bmc: mode bmc
bmc: depth 12

[engines]
smtbmc yices

# The 34 multipliers (products and squarer in both copies) are cut, and the
# miter relates their free products. A design change that moves them stops
# the proof at the count.
[script]
read_slang --empty-blackboxes --top engine_corr_miter proof_start_stub.sv ICGx1_ASAP7_75t_R.sv npd_clock_gate.sv npd_engine_corr_released.sv npd_engine_corr.sv engine_corr_miter.sv
read_verilog -formal -overwrite proof_start.v
prep -top engine_corr_miter
select -assert-count 34 t:$mul r:A_WIDTH=8 %i r:B_WIDTH=8 %i
cutpoint t:$mul r:A_WIDTH=8 %i r:B_WIDTH=8 %i

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_clock_gate.sv
../../build/proofs/engine_corr/npd_engine_corr_released.sv
../../build/proofs/engine_corr/npd_engine_corr.sv
engine_corr_miter.sv
proof_start_stub.sv
proof_start.v
