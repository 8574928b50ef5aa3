// NPD lane: registered sample, tap-one slicer, predictor, coefficient sets,
// snapshot writer and registered outputs, one symbol per clock. The
// coefficient sets and the snapshot word register run on local gated clocks.
module npd_lane #(
  parameter int TAPS = 28
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  sample,
  input  logic        flush,
  output logic [3:0]  decision,
  output logic [9:0]  soft_sample,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [4:0]  cmd_tap,
  input  logic [11:0] cmd_coef,
  output logic        cmd_done,
  output logic        snap_ready,
  output logic        snap_wen,
  output logic [6:0]  snap_waddr,
  output logic [63:0] snap_wdata,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after synthesis.
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic [9:0]          sample_q;
  logic                flush_q;
  logic [19:5]         prepared_sum;
  logic [19:5]         prepared_carry;
  logic                prepared_low;
  logic [3:0]          slice_decision;
  logic [9:0]          slice_soft;
  logic [3:0]          noise_decision;
  logic [7:0]          noise;
  logic [11:0]         active_one;
  logic [15:0][14:0]   active_table;
  logic [9:0]          active_wrap_up;
  logic [9:0]          active_wrap_down;
  logic [TAPS:2][11:0] active_coef;
  logic                snap_start;
  logic                snap_taken;

  assign scan_out = '0;

  npd_lane_input u_input (
    .clk      (clk),
    .sample   (sample),
    .flush    (flush),
    .sample_q (sample_q),
    .flush_q  (flush_q)
  );

  npd_slicer u_slicer (
    .clk            (clk),
    .rst            (rst),
    .sample         (sample_q),
    .prepared_sum   (prepared_sum),
    .prepared_carry (prepared_carry),
    .prepared_low   (prepared_low),
    .level_table    (active_table),
    .wrap_up        (active_wrap_up),
    .wrap_down      (active_wrap_down),
    .decision       (slice_decision),
    .soft_sample    (slice_soft),
    .noise_decision (noise_decision)
  );

  npd_predictor #(.TAPS(TAPS)) u_predictor (
    .clk            (clk),
    .rst            (rst),
    .sample         (sample_q),
    .flush          (flush_q),
    .decision       (noise_decision),
    .coef_one       (active_one),
    .coef           (active_coef),
    .prepared_sum   (prepared_sum),
    .prepared_carry (prepared_carry),
    .prepared_low   (prepared_low),
    .noise          (noise)
  );

  npd_coef_shadow #(.TAPS(TAPS)) u_coef_shadow (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_tap          (cmd_tap),
    .cmd_coef         (cmd_coef),
    .snap_taken       (snap_taken),
    .cmd_done         (cmd_done),
    .snap_start       (snap_start),
    .active_one       (active_one),
    .active_table     (active_table),
    .active_wrap_up   (active_wrap_up),
    .active_wrap_down (active_wrap_down),
    .active_coef      (active_coef)
  );

  npd_snapshot_writer u_snapshot_writer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (snap_start),
    .noise      (noise),
    .taken      (snap_taken),
    .snap_ready (snap_ready),
    .snap_wen   (snap_wen),
    .snap_waddr (snap_waddr),
    .snap_wdata (snap_wdata)
  );

  npd_lane_output u_output (
    .clk         (clk),
    .decision_in (slice_decision),
    .soft_in     (slice_soft),
    .decision    (decision),
    .soft_sample (soft_sample)
  );

endmodule
