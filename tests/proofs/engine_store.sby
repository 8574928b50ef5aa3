# rowN: k-induction, still store against release 1.1's at row N
# bad: bounded search for a difference at row 0, for the bad copies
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

[options]
multiclock on
prove: mode prove
prove: depth 2
bmc: mode bmc
bmc: depth 12

[engines]
smtbmc yices

# The rotating store's rows come out of the frontend as a memory with a
# write port for every word. Mapped to flops and optimised, they become
# plain shift registers again.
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
read_verilog -formal -overwrite proof_start.v
prep -top engine_store_miter
memory_map
opt -keepdc

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_clock_gate.sv
../../build/proofs/engine_store/npd_engine_store_released.sv
../../build/proofs/engine_store/npd_engine_store.sv
engine_store_miter.sv
engine_store.f
proof_start_stub.sv
proof_start.v
