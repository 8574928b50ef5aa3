// Reset synchroniser, synchronous in both directions

module npd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_1;
  logic stage_2;

  // The first two stages stay plain flops and are kept out of the scan chains.
  always_ff @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
  end

  // test_mode enters the output register's D, so the output is still a
  // register and can feed the other domains' synchronisers directly.
  always_ff @(posedge clk) begin
    rst <= ~stage_2 & ~test_mode;
  end

endmodule
