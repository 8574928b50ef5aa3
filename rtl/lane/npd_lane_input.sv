// Input register of the FFE sample
module npd_lane_input (
  input  logic       clk,
  input  logic [9:0] sample,
  output logic [9:0] sample_q
);

  always_ff @(posedge clk) begin
    sample_q <= sample;
  end

endmodule
