// Output registers of the decision and the corrected soft sample
module npd_lane_output (
  input  logic       clk,
  input  logic [3:0] decision_in,
  input  logic [9:0] soft_in,
  output logic [3:0] decision,
  output logic [9:0] soft_sample
);

  always_ff @(posedge clk) begin
    decision <= decision_in;
    soft_sample <= soft_in;
  end

endmodule
