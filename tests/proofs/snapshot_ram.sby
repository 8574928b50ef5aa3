# prove: k-induction, gated wrapper against release 1.1's
# bmc: bounded search for a difference, for the bad copies
[tasks]
prove
bmc

[options]
multiclock on
prove: mode prove
prove: depth 6
bmc: mode bmc
bmc: depth 12

[engines]
smtbmc yices

[script]
read_slang --empty-blackboxes --top snapshot_ram_miter proof_start_stub.sv ICGx1_ASAP7_75t_R.sv npd_clock_gate.sv fakeregfile_128x64.sv npd_snapshot_ram_released.sv npd_snapshot_ram.sv snapshot_ram_miter.sv
read_verilog -formal -overwrite proof_start.v
prep -top snapshot_ram_miter

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_clock_gate.sv
../../tb/fakeregfile_128x64.sv
../../build/proofs/snapshot_ram/npd_snapshot_ram_released.sv
../../build/proofs/snapshot_ram/npd_snapshot_ram.sv
snapshot_ram_miter.sv
proof_start_stub.sv
proof_start.v
