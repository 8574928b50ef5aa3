# prove: the valid-bit argument by PDR on the engine at the smallest TAPS
# reach: bounded search for each cover, at the same TAPS
# bmc: bounded search for a failed assertion, for the bad copies
[tasks]
prove
reach
bmc

[options]
prove: mode prove
reach: mode cover
reach: depth 60
bmc: mode bmc
bmc: depth 60

[engines]
prove: abc pdr
reach: smtbmc yices
bmc: smtbmc yices

[script]
read_slang --top store_valid_harness -G TAPS=4 corr_free_stub.sv clock_gate_open.sv npd_sync.sv npd_engine_store.sv npd_engine_update.sv npd_engine_transfer.sv npd_engine_sender.sv npd_engine.sv store_valid_harness.sv
hierarchy -top store_valid_harness
cutpoint -blackbox
prep -top store_valid_harness

[files]
corr_free_stub.sv
clock_gate_open.sv
../../rtl/common/npd_sync.sv
../../build/proofs/store_valid/npd_engine_store.sv
../../build/proofs/store_valid/npd_engine_update.sv
../../build/proofs/store_valid/npd_engine_transfer.sv
../../build/proofs/store_valid/npd_engine_sender.sv
../../build/proofs/store_valid/npd_engine.sv
store_valid_harness.sv
