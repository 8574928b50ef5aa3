// The LPI controller turns each port's LPI state into a release request to
// the engine and closes the port's four lane gates once the release is
// granted and the links are idle. When the gates open again it raises the
// port's flush for a fixed count, so the lanes drop the noise history from
// before the quiet period, and it marks the cycle in which the first symbol
// after the wake leaves the decision pins. On the ungated clk_adp it
// synchronises every request that must wake the engine, keeps the pending
// store clear and drives the enable register of the engine's own gate.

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
  output logic       flush_a,
  output logic       flush_b,
  output logic       wake_a,
  output logic       wake_b,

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

  // Wake flush in lane cycles, TAPS plus the lane's four registers from the
  // flush pin to the prepared sum
  localparam int FLUSH_CYCLES = 32;

  // Port cycles without a new release request after one was withdrawn in an
  // engine reset before its acknowledge, and the cycles after which the wait
  // ends early if the port still sees the engine in reset
  localparam int WITHDRAW_WAIT = 24;
  localparam int WITHDRAW_SEEN = 13;

  logic       port_a_rst;
  logic [1:0] state_a;
  logic       quiet_a;
  logic       release_a;
  logic [4:0] withdraw_wait_a;
  logic       ack_a;
  logic       engine_rst_a;
  logic [2:0] engine_rst_seen_a;
  logic       granted_a;
  logic       gate_open_a;
  logic [4:0] flush_count_a;
  logic       wake_open_a;
  logic [1:0] wake_line_a;

  logic       port_b_rst;
  logic [1:0] state_b;
  logic       quiet_b;
  logic       release_b;
  logic [4:0] withdraw_wait_b;
  logic       ack_b;
  logic       engine_rst_b;
  logic [2:0] engine_rst_seen_b;
  logic       granted_b;
  logic       gate_open_b;
  logic [4:0] flush_count_b;
  logic       wake_open_b;
  logic [1:0] wake_line_b;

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

  // The release is a four-phase handshake. It is raised in QUIET once the
  // last acknowledge has fallen and is withdrawn once it has been
  // acknowledged, so the engine sees every level and a stale acknowledge is
  // never taken as the grant of a second quiet period. An engine reset
  // clears the acknowledge and the engine takes no request in it, so while
  // the port sees the engine in reset a request outside QUIET is withdrawn at
  // once, and the engine does not find an active port released when it
  // leaves the reset. The engine may have left the reset before the port sees
  // it, and may then acknowledge the withdrawn request. From the withdrawal
  // that acknowledge rises and falls again at the port within 19 ns (two
  // crossings of at most 1,250 ps, three clk_adp edges to the engine's
  // synchroniser, two for its acknowledge behind its own gate, three clk_a
  // edges back), so after such a withdrawal the port raises no new request
  // for WITHDRAW_WAIT cycles (30 ns). The engine's synchroniser shows the
  // withdrawal within 8.75 ns, and the port sees the engine's reset end
  // within 5 ns of it, so if the port still sees the engine in reset
  // WITHDRAW_SEEN + 1 cycles (17.5 ns) after the withdrawal, the engine
  // leaves the reset with the withdrawal seen, no stale acknowledge can come,
  // and the wait ends there. The gates do not wait for the withdrawal: any
  // other state opens them at once.
  always_ff @(posedge clk_a) begin
    if (port_a_rst) begin
      state_a <= LPI_ACTIVE;
      release_a <= 1'b0;
      withdraw_wait_a <= '0;
    end else begin
      state_a <= lpi_a_state;
      if (quiet_a) begin
        release_a <= release_a | (~ack_a & (withdraw_wait_a == '0));
      end else begin
        release_a <= release_a & ~ack_a & ~engine_rst_a;
      end
      if (!quiet_a && release_a && !ack_a && engine_rst_a) begin
        withdraw_wait_a <= 5'(WITHDRAW_WAIT);
      end else if (engine_rst_a && withdraw_wait_a <= 5'(WITHDRAW_WAIT - WITHDRAW_SEEN)) begin
        withdraw_wait_a <= '0;
      end else if (withdraw_wait_a != '0) begin
        withdraw_wait_a <= withdraw_wait_a - 5'd1;
      end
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

  // Wake flush. gate_open_a copies the links' gate enable registers, which
  // load gate_en_a on the same edge and are forced open by the same reset,
  // so flush_a rises with the gates and the lanes sample it high on their
  // first FLUSH_CYCLES edges. A reset clears the coefficients, so it needs
  // no flush.
  always_ff @(posedge clk_a) begin
    if (port_a_rst) begin
      gate_open_a <= 1'b1;
      flush_a <= 1'b0;
      flush_count_a <= '0;
    end else begin
      gate_open_a <= gate_en_a;
      if (gate_en_a & ~gate_open_a) begin
        flush_a <= 1'b1;
        flush_count_a <= 5'(FLUSH_CYCLES - 1);
      end else if (flush_count_a != '0) begin
        flush_count_a <= flush_count_a - 5'd1;
      end else begin
        flush_a <= 1'b0;
      end
    end
  end

  // Wake marker. A lane edge is an edge at which gate_open_a, the enable
  // the gates hold, is high. The first lane edge after the gates reopen
  // (gate_open_a high, wake_open_a still low) takes symbol 0 into the lanes
  // and loads the token over whatever a wake cut short left in the line.
  // Two more lane edges carry symbol 0 to the pins, and wake_a is high for
  // the one cycle after the edge that moves the token out of the line.
  always_ff @(posedge clk_a) begin
    if (port_a_rst) begin
      wake_open_a <= 1'b1;
      wake_line_a <= '0;
      wake_a <= 1'b0;
    end else begin
      wake_open_a <= gate_open_a;
      wake_a <= gate_open_a & wake_open_a & wake_line_a[1];
      if (gate_open_a & ~wake_open_a) begin
        wake_line_a <= 2'b01;
      end else if (gate_open_a) begin
        wake_line_a <= {wake_line_a[0], 1'b0};
      end
    end
  end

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
      withdraw_wait_b <= '0;
    end else begin
      state_b <= lpi_b_state;
      if (quiet_b) begin
        release_b <= release_b | (~ack_b & (withdraw_wait_b == '0));
      end else begin
        release_b <= release_b & ~ack_b & ~engine_rst_b;
      end
      if (!quiet_b && release_b && !ack_b && engine_rst_b) begin
        withdraw_wait_b <= 5'(WITHDRAW_WAIT);
      end else if (engine_rst_b && withdraw_wait_b <= 5'(WITHDRAW_WAIT - WITHDRAW_SEEN)) begin
        withdraw_wait_b <= '0;
      end else if (withdraw_wait_b != '0) begin
        withdraw_wait_b <= withdraw_wait_b - 5'd1;
      end
    end
  end

  always_ff @(posedge clk_b) begin
    engine_rst_seen_b <= {engine_rst_seen_b[1:0], engine_rst_b};
  end

  assign granted_b = (release_b & ack_b) | engine_rst_seen_b[2];
  assign gate_en_b = port_b_rst | ~(quiet_b & granted_b & (&link_idle_b));

  always_ff @(posedge clk_b) begin
    if (port_b_rst) begin
      gate_open_b <= 1'b1;
      flush_b <= 1'b0;
      flush_count_b <= '0;
    end else begin
      gate_open_b <= gate_en_b;
      if (gate_en_b & ~gate_open_b) begin
        flush_b <= 1'b1;
        flush_count_b <= 5'(FLUSH_CYCLES - 1);
      end else if (flush_count_b != '0) begin
        flush_count_b <= flush_count_b - 5'd1;
      end else begin
        flush_b <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_b) begin
    if (port_b_rst) begin
      wake_open_b <= 1'b1;
      wake_line_b <= '0;
      wake_b <= 1'b0;
    end else begin
      wake_open_b <= gate_open_b;
      wake_b <= gate_open_b & wake_open_b & wake_line_b[1];
      if (gate_open_b & ~wake_open_b) begin
        wake_line_b <= 2'b01;
      end else if (gate_open_b) begin
        wake_line_b <= {wake_line_b[0], 1'b0};
      end
    end
  end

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
