# prove: the gated writer against release 1.1's, k-induction on the state
# bad: a bad copy of the gated writer, outputs alone, bounded
# variant: a changed copy of the gated writer, k-induction as for prove
[tasks]
prove
bad
variant

[options]
prove: mode prove
prove: depth 4
variant: mode prove
variant: depth 4
bad: mode bmc
bad: depth 24
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang --top snapshot_writer_gates_miter ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_snapshot_writer.sv npd_snapshot_writer_ungated.sv snapshot_writer_gates_miter.sv
variant: read_slang --top snapshot_writer_gates_miter ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_snapshot_writer.sv npd_snapshot_writer_ungated.sv snapshot_writer_gates_miter.sv
bad: read_slang --top snapshot_writer_gates_miter -G INVARIANT=0 ICGx1_ASAP7_75t_R.sv npd_lane_clock_gate.sv npd_snapshot_writer.sv npd_snapshot_writer_ungated.sv snapshot_writer_gates_miter.sv
prep -top snapshot_writer_gates_miter

[files]
../../tb/unit/ICGx1_ASAP7_75t_R.sv
../../rtl/common/npd_lane_clock_gate.sv
prove: ../../rtl/lane/npd_snapshot_writer.sv
bad: npd_snapshot_writer.sv ../../build/proofs/lane_gates/npd_snapshot_writer_bad.sv
variant: npd_snapshot_writer.sv ../../build/proofs/lane_gates/npd_snapshot_writer_bad.sv
../../build/proofs/lane_gates/npd_snapshot_writer_ungated.sv
snapshot_writer_gates_miter.sv
