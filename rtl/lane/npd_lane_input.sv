// Input registers of the FFE sample and the wake flush
module npd_lane_input (
  input  logic       clk,
  input  logic [9:0] sample,
  input  logic       flush,
  output logic [9:0] sample_q,
  output logic       flush_q
);

  always_ff @(posedge clk) begin
    sample_q <= sample;
    flush_q <= flush;
  end

endmodule
