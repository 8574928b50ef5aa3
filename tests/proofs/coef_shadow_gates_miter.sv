// The gated lane sequencer beside release 1.1's ungated one, from equal
// register values, with every input free and the clock free to toggle.
module coef_shadow_gates_miter #(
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
  logic                same_state;
  logic                first = 1'b1;

  npd_coef_shadow_ungated #(.TAPS(TAPS)) ungated (
    .clk              (clk),
    .rst              (rst),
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

  npd_coef_shadow #(.TAPS(TAPS)) gated (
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

  // Register state
  // The outputs carry the active set. The gate latches are left out, since
  // they start free and settle in the first low phase of clk.
  assign same_state = ungated.busy == gated.busy
                      && ungated.cmd_done == gated.cmd_done
                      && ungated.shadow_coef == gated.shadow_coef
                      && ungated.building == gated.building
                      && ungated.build_count == gated.build_count
                      && ungated.build_sum == gated.build_sum
                      && ungated.shadow_table == gated.shadow_table
                      && ungated.commit_flag == gated.commit_flag
                      && ungated.commit_step_one == gated.commit_step_one
                      && ungated.commit_step_two == gated.commit_step_two
                      && ungated.copy_step_one == gated.copy_step_one
                      && ungated.copy_step_two == gated.copy_step_two
                      && ungated.active_one == gated.active_one
                      && ungated.active_table == gated.active_table
                      && ungated.active_wrap_up == gated.active_wrap_up
                      && ungated.active_wrap_down == gated.active_wrap_down
                      && ungated.active_coef == gated.active_coef
                      && ungated.snap_wait == gated.snap_wait;

  // Common start
  // Registers change only on a clock edge, so holding them equal until the
  // first rising edge of clk makes their arbitrary initial values equal.
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_state);
    end
  end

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

  // Induction invariant
  always_comb begin
    if (INVARIANT) begin
      assert (same_state);
    end
  end

  // Gates open in reset and scan, and shut otherwise
  // These latches hold what each gate saw in the clock's low phase. Each
  // gate's own term is written here from the command pins and release 1.1's
  // sequencer state, never from the gated copy's enable nets: a WRITE on the
  // pins or a table build for the shadow set, a COMMIT on the pins with a
  // write pending for c1, and the second and third commit steps for the
  // table and the taps. The shadow and c1 terms take the pins without busy,
  // as the gates do. A gate must pass every edge while rst or scan_en is
  // high, and out of them only an edge at which its own term holds, so a
  // gate held open or opened by a wider term, which changes no output and
  // only costs power, fails here.
  localparam logic [1:0] WRITE = 2'b10;
  localparam logic [1:0] COMMIT = 2'b11;

  logic reset_seen;
  logic scan_seen;
  logic shadow_seen;
  logic one_seen;
  logic table_seen;
  logic taps_seen;

  always_latch begin
    if (!clk) begin
      reset_seen = rst;
      scan_seen = scan_en;
      shadow_seen = (cmd_valid && cmd_op == WRITE) || ungated.building;
      one_seen = cmd_valid && cmd_op == COMMIT && ungated.commit_flag;
      table_seen = ungated.copy_step_one;
      taps_seen = ungated.copy_step_two;
    end
  end

  always_comb begin
    if (clk && !first && (reset_seen || scan_seen)) begin
      assert (gated.shadow_clk);
      assert (gated.one_clk);
      assert (gated.table_clk);
      assert (gated.taps_clk);
    end
    if (clk && !first && !reset_seen && !scan_seen) begin
      if (!shadow_seen) assert (!gated.shadow_clk);
      if (!one_seen) assert (!gated.one_clk);
      if (!table_seen) assert (!gated.table_clk);
      if (!taps_seen) assert (!gated.taps_clk);
    end
  end

endmodule
