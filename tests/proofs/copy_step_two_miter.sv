// The lane's command sequencer beside a copy whose copy_step_two is set, not
// cleared, by reset. Outputs must agree in every cycle from a common start.
module copy_step_two_miter #(
  parameter int TAPS = 28,
  parameter bit INVARIANT = 1
) (
  input logic        clk,
  input logic        rst,
  input logic        scan_en,
  input logic        cmd_valid,
  input logic [1:0]  cmd_op,
  input logic [4:0]  cmd_tap,
  input logic [11:0] cmd_coef,
  input logic        snap_taken
);

  logic                cmd_done [2];
  logic                snap_start [2];
  logic [11:0]         active_one [2];
  logic [15:0][14:0]   active_table [2];
  logic [9:0]          active_wrap_up [2];
  logic [9:0]          active_wrap_down [2];
  logic [TAPS:2][11:0] active_coef [2];

  npd_coef_shadow #(.TAPS(TAPS)) gold (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_tap          (cmd_tap),
    .cmd_coef         (cmd_coef),
    .snap_taken       (snap_taken),
    .cmd_done         (cmd_done[0]),
    .snap_start       (snap_start[0]),
    .active_one       (active_one[0]),
    .active_table     (active_table[0]),
    .active_wrap_up   (active_wrap_up[0]),
    .active_wrap_down (active_wrap_down[0]),
    .active_coef      (active_coef[0])
  );

  npd_coef_shadow_mutant #(.TAPS(TAPS)) mutant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_tap          (cmd_tap),
    .cmd_coef         (cmd_coef),
    .snap_taken       (snap_taken),
    .cmd_done         (cmd_done[1]),
    .snap_start       (snap_start[1]),
    .active_one       (active_one[1]),
    .active_table     (active_table[1]),
    .active_wrap_up   (active_wrap_up[1]),
    .active_wrap_down (active_wrap_down[1]),
    .active_coef      (active_coef[1])
  );

  // Outputs
  always_comb begin
    assert (cmd_done[0] == cmd_done[1]);
    assert (snap_start[0] == snap_start[1]);
    assert (active_one[0] == active_one[1]);
    assert (active_table[0] == active_table[1]);
    assert (active_wrap_up[0] == active_wrap_up[1]);
    assert (active_wrap_down[0] == active_wrap_down[1]);
    assert (active_coef[0] == active_coef[1]);
  end

  // Induction invariant: the copies hold the same state, but for
  // copy_step_two, which is set only in the mutant and only in the cycle
  // after reset, when the shadow taps equal the active ones
  always_comb begin
    if (INVARIANT) begin
      assert (gold.busy == mutant.busy);
      assert (gold.shadow_coef == mutant.shadow_coef);
      assert (gold.building == mutant.building);
      assert (gold.build_count == mutant.build_count);
      assert (!gold.building || gold.build_sum == mutant.build_sum);
      assert (gold.shadow_table == mutant.shadow_table);
      assert (gold.commit_flag == mutant.commit_flag);
      assert (gold.commit_step_one == mutant.commit_step_one);
      assert (gold.commit_step_two == mutant.commit_step_two);
      assert (gold.copy_step_one == mutant.copy_step_one);
      assert (gold.snap_wait == mutant.snap_wait);
      assert (gold.copy_step_two == mutant.copy_step_two
              || (mutant.copy_step_two && gold.shadow_coef[TAPS:3] == gold.active_coef[TAPS:3]));
    end
  end

endmodule
