--empty-blackboxes
--top engine_store_miter
proof_start_stub.sv
ICGx1_ASAP7_75t_R.sv
npd_clock_gate.sv
npd_engine_store_r12.sv
npd_engine_store.sv
engine_store_miter.sv
