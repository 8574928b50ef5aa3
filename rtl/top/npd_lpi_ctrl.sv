// The LPI controller turns each port's LPI state into a release request to
// the engine and closes the port's four lane gates once the release is
// granted and the links are idle. On the ungated clk_adp it synchronises every
// request that must wake the engine, keeps the pending store clear and drives
// the enable register of the engine's own gate.

module npd_lpi_ctrl (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       clk_adp,
  input  logic       rst_a_n,
  input  logic       rst_b_n,
  input  logic       test_mode,

  // ports
  input  logic [1:0] lpi_a_state,
  input  logic [1:0] lpi_b_state,
  input  logic [3:0] link_idle_a,
  input  logic [3:0] link_idle_b,
  output logic       gate_en_a,
  output logic       gate_en_b,

  // engine, clk_adp
  input  logic       engine_rst,
  output logic [1:0] release_req,
  input  logic [1:0] release_ack,
  output logic       adapt_en,
  output logic       clear_req,
  input  logic       clear_done,
  output logic       win_req,
  input  logic       win_ack,
  input  logic       busy,
  output logic       engine_gate_en,

  // register file, hclk
  input  logic       hclk_rst,
  input  logic       reg_adapt_en,
  input  logic       reg_clear_req,
  output logic       reg_clear_ack,
  input  logic       reg_win_req
);

  localparam logic [1:0] LPI_ACTIVE = 2'b00;
  localparam logic [1:0] LPI_QUIET = 2'b10;

  logic       port_a_rst;
  logic [1:0] state_a;
  logic       quiet_a;
  logic       release_a;
  logic       ack_a;
  logic       engine_rst_a;
  logic [2:0] engine_rst_seen_a;
  logic       granted_a;

  logic       port_b_rst;
  logic [1:0] state_b;
  logic       quiet_b;
  logic       release_b;
  logic       ack_b;
  logic       engine_rst_b;
  logic [2:0] engine_rst_seen_b;
  logic       granted_b;

  logic       clear_req_sync;
  logic       clear_prev;
  logic       hclk_rst_sync;

  // Port A
  npd_reset_sync u_reset_sync_a (
    .clk       (clk_a),
    .rst_n     (rst_a_n),
    .test_mode (test_mode),
    .rst       (port_a_rst)
  );

  npd_sync u_ack_sync_a (
    .clk (clk_a),
    .d   (release_ack[0]),
    .q   (ack_a)
  );

  npd_sync u_engine_rst_sync_a (
    .clk (clk_a),
    .d   (engine_rst),
    .q   (engine_rst_a)
  );

  assign quiet_a = state_a == LPI_QUIET;

  // A new release is raised only after the last acknowledge has fallen, so a
  // stale acknowledge is never taken as the grant of a second quiet period.
  always_ff @(posedge clk_a) begin
    if (port_a_rst) begin
      state_a <= LPI_ACTIVE;
      release_a <= 1'b0;
    end else begin
      state_a <= lpi_a_state;
      release_a <= quiet_a & (release_a | ~ack_a);
    end
  end

  // The engine reset counts as a grant three cycles after it is synchronised.
  // A request raised on the edge that reset the engine can still be on its
  // way through a link's synchroniser, and must reach the idle flag first.
  always_ff @(posedge clk_a) begin
    engine_rst_seen_a <= {engine_rst_seen_a[1:0], engine_rst_a};
  end

  assign granted_a = (release_a & ack_a) | engine_rst_seen_a[2];
  assign gate_en_a = port_a_rst | ~(quiet_a & granted_a & (&link_idle_a));

  // Port B
  npd_reset_sync u_reset_sync_b (
    .clk       (clk_b),
    .rst_n     (rst_b_n),
    .test_mode (test_mode),
    .rst       (port_b_rst)
  );

  npd_sync u_ack_sync_b (
    .clk (clk_b),
    .d   (release_ack[1]),
    .q   (ack_b)
  );

  npd_sync u_engine_rst_sync_b (
    .clk (clk_b),
    .d   (engine_rst),
    .q   (engine_rst_b)
  );

  assign quiet_b = state_b == LPI_QUIET;

  always_ff @(posedge clk_b) begin
    if (port_b_rst) begin
      state_b <= LPI_ACTIVE;
      release_b <= 1'b0;
    end else begin
      state_b <= lpi_b_state;
      release_b <= quiet_b & (release_b | ~ack_b);
    end
  end

  always_ff @(posedge clk_b) begin
    engine_rst_seen_b <= {engine_rst_seen_b[1:0], engine_rst_b};
  end

  assign granted_b = (release_b & ack_b) | engine_rst_seen_b[2];
  assign gate_en_b = port_b_rst | ~(quiet_b & granted_b & (&link_idle_b));

  // Wake requests into clk_adp
  npd_sync u_release_sync_a (
    .clk (clk_adp),
    .d   (release_a),
    .q   (release_req[0])
  );

  npd_sync u_release_sync_b (
    .clk (clk_adp),
    .d   (release_b),
    .q   (release_req[1])
  );

  npd_sync u_adapt_en_sync (
    .clk (clk_adp),
    .d   (reg_adapt_en),
    .q   (adapt_en)
  );

  npd_sync u_clear_sync (
    .clk (clk_adp),
    .d   (reg_clear_req),
    .q   (clear_req_sync)
  );

  npd_sync u_win_sync (
    .clk (clk_adp),
    .d   (reg_win_req),
    .q   (win_req)
  );

  npd_sync u_hclk_rst_sync (
    .clk (clk_adp),
    .d   (hclk_rst),
    .q   (hclk_rst_sync)
  );

  // Clear handshake with the register file. The acknowledge is raised once
  // the clear that the request started is no longer pending.
  always_ff @(posedge clk_adp) begin
    clear_prev <= clear_req_sync;
    reg_clear_ack <= clear_req_sync & (reg_clear_ack | (clear_prev & ~clear_req));
  end

  // Pending clear. It has no reset, so that a reset of the engine alone
  // cannot drop a clear, and a new clear wins over clear_done.
  always_ff @(posedge clk_adp) begin
    if (hclk_rst_sync | (clear_req_sync & ~clear_prev)) begin
      clear_req <= 1'b1;
    end else if (clear_done) begin
      clear_req <= 1'b0;
    end
  end

  // Engine gate enable
  always_ff @(posedge clk_adp) begin
    engine_gate_en <= engine_rst
                    | (|(release_req ^ release_ack))
                    | busy
                    | clear_req
                    | (win_req ^ win_ack)
                    | (adapt_en & ~(&release_ack));
  end

endmodule
