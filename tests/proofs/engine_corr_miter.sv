// Release 1.1's correlation unit beside the gated one. Every output must
// agree at every step, through resets and starts, and the buffer gate must
// pass every edge while rst or test_mode is high, and out of them only an
// edge that ends a pass.
module engine_corr_miter #(
  parameter int TAPS = 28
) (
  input logic        clk,
  input logic        rst,
  input logic        test_mode,
  input logic        start,
  input logic [2:0]  pair,
  input logic        rd_valid,
  input logic [63:0] rd_data
);

  logic                done [2];
  logic [7:0]          rd_en [2];
  logic [6:0]          rd_addr [2];
  logic [TAPS:0][15:0] rho [2];

  npd_engine_corr_released #(.TAPS(TAPS)) released (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .pair     (pair),
    .done     (done[0]),
    .rd_en    (rd_en[0]),
    .rd_addr  (rd_addr[0]),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rho      (rho[0])
  );

  npd_engine_corr #(.TAPS(TAPS)) gated (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (start),
    .pair      (pair),
    .done      (done[1]),
    .rd_en     (rd_en[1]),
    .rd_addr   (rd_addr[1]),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rho       (rho[1])
  );

  // Registers
  // Outside buffer one the two copies are the same logic, so every register
  // must hold the same value in both.
  logic outputs_agree;
  logic registers_agree;
  logic agree;

  assign outputs_agree = done[0] == done[1]
                      && rd_en[0] == rd_en[1]
                      && rd_addr[0] == rd_addr[1]
                      && rho[0] == rho[1];
  assign registers_agree = released.issuing == gated.issuing
                        && released.issue_pass == gated.issue_pass
                        && released.issue_word == gated.issue_word
                        && released.receive_pass == gated.receive_pass
                        && released.receive_word == gated.receive_word
                        && released.window == gated.window
                        && released.window_valid == gated.window_valid
                        && released.window_first == gated.window_first
                        && released.window_last == gated.window_last
                        && released.window_pass == gated.window_pass
                        && released.operand_valid == gated.operand_valid
                        && released.current == gated.current
                        && released.lagged == gated.lagged
                        && released.square_sample == gated.square_sample
                        && released.operand_first == gated.operand_first
                        && released.operand_last == gated.operand_last
                        && released.operand_pass == gated.operand_pass
                        && released.sum_valid == gated.sum_valid
                        && released.pair_odd == gated.pair_odd
                        && released.pair_even == gated.pair_even
                        && released.square == gated.square
                        && released.sum_first == gated.sum_first
                        && released.sum_last == gated.sum_last
                        && released.sum_pass == gated.sum_pass
                        && released.acc_odd == gated.acc_odd
                        && released.acc_even == gated.acc_even
                        && released.acc_zero == gated.acc_zero
                        && released.pass_end == gated.pass_end
                        && released.end_pass == gated.end_pass;

  // Products
  // The script cuts the multipliers and the squarer of both copies, so their
  // products are free. They are assumed to agree between the copies when the
  // operands agree, which is all that two identical multipliers guarantee.
  always_comb begin
    if (released.current == gated.current && released.lagged == gated.lagged) begin
      assume (released.product_odd == gated.product_odd);
      assume (released.product_even == gated.product_even);
    end
    if (released.square_sample == gated.square_sample) begin
      assume (released.product_square == gated.product_square);
    end
  end

  // Start
  // Both copies hold the same state, and the clock starts low, so the first
  // edge comes after a low phase that the gate latch has followed.
  assign agree = outputs_agree && registers_agree;

  proof_start u_start (
    .clocks ({1'b0, clk}),
    .agree  (agree),
    .probe  ()
  );

  // Outputs and registers
  always_comb begin
    assert (outputs_agree);
    assert (registers_agree);
  end

  // Gate open in reset and in test, and shut otherwise
  // These latches hold what the gate saw in the clock's low phase. Out of
  // reset and test the gate passes an edge only at the end of a pass; a gate
  // held open changes no output and only costs power.
  logic reset_seen;
  logic test_seen;
  logic pass_end_seen;

  always_latch begin
    if (!clk) begin
      reset_seen = rst;
      test_seen = test_mode;
      pass_end_seen = gated.pass_end;
    end
  end

  always_comb begin
    if (clk && reset_seen) begin
      assert (gated.buffer_clk);
    end
    if (clk && test_seen) begin
      assert (gated.buffer_clk);
    end
    if (clk && !reset_seen && !test_seen && !pass_end_seen) begin
      assert (!gated.buffer_clk);
    end
  end

endmodule
