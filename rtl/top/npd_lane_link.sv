// The link joins one lane to the engine. On the ungated port clock it holds
// the lane's reset synchroniser, the gate enable register and the regional
// gate. On the lane clock it synchronises the engine's request, captures the
// command bundle, strobes cmd_valid and answers with a four-phase acknowledge.

module npd_lane_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        gate_en,
  output logic        lane_clk,
  output logic        lane_rst,
  output logic        idle,

  // engine side
  input  logic        cmd_req,
  input  logic [1:0]  cmd_op,
  input  logic [4:0]  cmd_tap,
  input  logic [11:0] cmd_coef,
  output logic        cmd_ack,

  // lane side
  output logic        lane_cmd_valid,
  output logic [1:0]  lane_cmd_op,
  output logic [4:0]  lane_cmd_tap,
  output logic [11:0] lane_cmd_coef,
  input  logic        lane_cmd_done
);

  logic gate_open;
  logic req_sync;
  logic req_prev;
  logic taken;
  logic busy;
  logic start;

  // Lane reset
  npd_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (lane_rst)
  );

  // Regional gate, opened by the lane reset
  always_ff @(posedge clk) begin
    if (lane_rst) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= gate_en;
    end
  end

  npd_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_open),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // Request synchroniser
  npd_sync u_req_sync (
    .clk (lane_clk),
    .d   (cmd_req),
    .q   (req_sync)
  );

  always_ff @(posedge lane_clk) begin
    req_prev <= req_sync;
  end

  // A request is taken once per high level. One that rises while an
  // abandoned command is still in the lane waits for its cmd_done, because
  // the lane would ignore the strobe and never answer it. In reset the strobe
  // and the flags are held low, so a capture then has no effect.
  assign start = req_sync & ~taken & ~busy;

  // Bundle capture, qualified by the synchronised request
  always_ff @(posedge lane_clk) begin
    if (start) begin
      lane_cmd_op <= cmd_op;
      lane_cmd_tap <= cmd_tap;
      lane_cmd_coef <= cmd_coef;
    end
  end

  // Strobe, progress and acknowledge
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_cmd_valid <= 1'b0;
      taken <= 1'b0;
      busy <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      lane_cmd_valid <= start;
      taken <= req_sync & (taken | start);
      busy <= start | (busy & ~lane_cmd_done);
      cmd_ack <= req_sync & (cmd_ack | (taken & lane_cmd_done));
    end
  end

  // Idle once the synchronised request has been low for two cycles and no
  // command is in the lane. The acknowledge is then low too, because it
  // follows req_sync by one cycle.
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      idle <= 1'b0;
    end else begin
      idle <= ~req_sync & ~req_prev & ~busy;
    end
  end

endmodule
