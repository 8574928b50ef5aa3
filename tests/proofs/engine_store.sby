# rowN: k-induction, the restarted store against release 1.2's at row N
# bad: bounded search for a difference at row 0, for the bad copies
# loose: the same search with valid bits that any update's done sets
[tasks]
row0 prove
row1 prove
row2 prove
row3 prove
row4 prove
row5 prove
row6 prove
row7 prove
bad bmc
loose bmc

[options]
multiclock on
prove: mode prove
prove: depth 2
bmc: mode bmc
bmc: depth 12

[engines]
smtbmc yices

[script]
row0: read_slang -G ROW=0 -f engine_store.f
row1: read_slang -G ROW=1 -f engine_store.f
row2: read_slang -G ROW=2 -f engine_store.f
row3: read_slang -G ROW=3 -f engine_store.f
row4: read_slang -G ROW=4 -f engine_store.f
row5: read_slang -G ROW=5 -f engine_store.f
row6: read_slang -G ROW=6 -f engine_store.f
row7: read_slang -G ROW=7 -f engine_store.f
bad: read_slang -G ROW=0 -f engine_store.f
loose: read_slang -G ROW=0 -G VALID_ARGUMENT=0 -f engine_store.f
read_verilog -formal -overwrite proof_start.v
prep -top engine_store_miter

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_clock_gate.sv
npd_engine_store_r12.sv
../../build/proofs/engine_store/npd_engine_store.sv
engine_store_miter.sv
engine_store.f
proof_start_stub.sv
proof_start.v
