// Clock gate that passes every edge, for proofs of control that the gates
// do not change (each gate has its own proof)
module npd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
