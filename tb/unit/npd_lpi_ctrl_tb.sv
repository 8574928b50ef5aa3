// Unit bench of the LPI controller, with a behavioural engine on clk_adp

`timescale 1ns/1ps

module npd_lpi_ctrl_tb;

  localparam logic [1:0] LPI_ACTIVE = 2'b00;
  localparam logic [1:0] LPI_SLEEP = 2'b01;
  localparam logic [1:0] LPI_QUIET = 2'b10;
  localparam logic [1:0] LPI_WAKE = 2'b11;

  // Three clocks that drift against each other
  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  logic clk_adp = 1'b0;

  always #0.625 clk_a = ~clk_a;

  initial begin
    #0.2;
    forever #0.6253 clk_b = ~clk_b;
  end

  initial begin
    #0.4;
    forever #1.2509 clk_adp = ~clk_adp;
  end

  logic       rst_a_n = 1'b0;
  logic       rst_b_n = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] lpi_a_state = LPI_ACTIVE;
  logic [1:0] lpi_b_state = LPI_ACTIVE;
  logic [3:0] link_idle_a = 4'hF;
  logic [3:0] link_idle_b = 4'hF;
  logic       gate_en_a;
  logic       gate_en_b;
  logic       flush_a;
  logic       flush_b;
  logic       engine_rst = 1'b1;
  logic [1:0] release_req;
  logic [1:0] release_ack = 2'b00;
  logic       adapt_en;
  logic       clear_req;
  logic       clear_done = 1'b0;
  logic       win_req;
  logic       win_ack = 1'b0;
  logic       busy = 1'b0;
  logic       engine_gate_en;
  logic       hclk_rst = 1'b1;
  logic       reg_adapt_en = 1'b0;
  logic       reg_clear_req = 1'b0;
  logic       reg_clear_ack;
  logic       reg_win_req = 1'b0;

  int errors = 0;

  // Link of lane a0 with a lane that answers two cycles after each strobe
  logic        lane_clk;
  logic        lane_rst;
  logic        link_idle;
  logic        cmd_req = 1'b0;
  logic        cmd_ack;
  logic        lane_cmd_valid;
  logic [1:0]  lane_cmd_op;
  logic [4:0]  lane_cmd_tap;
  logic [11:0] lane_cmd_coef;
  logic [1:0]  lane_done_shift = 2'b00;
  logic [3:0]  idle_a;

  assign idle_a = {link_idle_a[3:1], link_idle_a[0] & link_idle};

  always @(posedge lane_clk) begin
    lane_done_shift <= lane_rst ? 2'b00 : {lane_done_shift[0], lane_cmd_valid};
  end

  npd_lane_link u_link_a0 (
    .clk            (clk_a),
    .rst_n          (rst_a_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en_a),
    .lane_clk       (lane_clk),
    .lane_rst       (lane_rst),
    .idle           (link_idle),
    .cmd_req        (cmd_req),
    .cmd_op         (2'b10),
    .cmd_tap        (5'd1),
    .cmd_coef       (12'd0),
    .cmd_ack        (cmd_ack),
    .lane_cmd_valid (lane_cmd_valid),
    .lane_cmd_op    (lane_cmd_op),
    .lane_cmd_tap   (lane_cmd_tap),
    .lane_cmd_coef  (lane_cmd_coef),
    .lane_cmd_done  (lane_done_shift[1])
  );

  // A strobe long after the request fell means that a request was frozen in
  // the link's synchroniser by a closed gate
  int req_low_cycles = 0;

  always @(posedge clk_a) begin
    req_low_cycles <= cmd_req ? 0 : req_low_cycles + 1;
  end

  always @(posedge lane_clk) begin
    if (lane_cmd_valid && req_low_cycles > 12) begin
      fail("stale command strobed after a quiet period");
    end
  end

  npd_lpi_ctrl u_lpi (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_adp        (clk_adp),
    .rst_a_n        (rst_a_n),
    .rst_b_n        (rst_b_n),
    .test_mode      (test_mode),
    .lpi_a_state    (lpi_a_state),
    .lpi_b_state    (lpi_b_state),
    .link_idle_a    (idle_a),
    .link_idle_b    (link_idle_b),
    .gate_en_a      (gate_en_a),
    .gate_en_b      (gate_en_b),
    .flush_a        (flush_a),
    .flush_b        (flush_b),
    .engine_rst     (engine_rst),
    .release_req    (release_req),
    .release_ack    (release_ack),
    .adapt_en       (adapt_en),
    .clear_req      (clear_req),
    .clear_done     (clear_done),
    .win_req        (win_req),
    .win_ack        (win_ack),
    .busy           (busy),
    .engine_gate_en (engine_gate_en),
    .hclk_rst       (hclk_rst),
    .reg_adapt_en   (reg_adapt_en),
    .reg_clear_req  (reg_clear_req),
    .reg_clear_ack  (reg_clear_ack),
    .reg_win_req    (reg_win_req)
  );

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Engine model: each release is answered ack_delay cycles after it
  // changes, and the engine may command a port whose release it has not
  // acknowledged
  int       ack_delay = 6;
  int       ack_count [2] = '{0, 0};
  int       reset_exit_age = 1000;
  bit       clear_auto = 1'b1;
  int       clear_delay = 5;
  int       clear_count = 0;
  int       clear_dones = 0;

  always @(posedge clk_adp) begin
    clear_done <= 1'b0;
    if (engine_rst) begin
      release_ack <= 2'b00;
      ack_count <= '{0, 0};
      reset_exit_age <= 0;
    end else begin
      reset_exit_age <= reset_exit_age + 1;
      for (int p = 0; p < 2; p++) begin
        if (release_req[p] != release_ack[p]) begin
          if (ack_count[p] + 1 >= ack_delay) begin
            release_ack[p] <= release_req[p];
            ack_count[p] <= 0;
          end else begin
            ack_count[p] <= ack_count[p] + 1;
          end
        end else begin
          ack_count[p] <= 0;
        end
      end
      if (clear_req && clear_auto) begin
        if (clear_count + 1 >= clear_delay) begin
          clear_done <= 1'b1;
          clear_dones <= clear_dones + 1;
          clear_count <= 0;
        end else begin
          clear_count <= clear_count + 1;
        end
      end else begin
        clear_count <= 0;
      end
    end
  end

  // A closed gate needs the engine's acknowledge, or the engine in reset or
  // just out of it before it has seen the release
  always @(posedge clk_a) begin
    if (!gate_en_a && !release_ack[0] && !engine_rst && reset_exit_age > 12) begin
      fail("port A gate closed while the engine may command it");
    end
    if (!gate_en_a && idle_a != 4'hF) begin
      fail("port A gate closed with a link busy");
    end
  end

  always @(posedge clk_b) begin
    if (!gate_en_b && !release_ack[1] && !engine_rst && reset_exit_age > 12) begin
      fail("port B gate closed while the engine may command it");
    end
    if (!gate_en_b && link_idle_b != 4'hF) begin
      fail("port B gate closed with a link busy");
    end
  end

  // Wake flush. Lane a0 must sample flush_a high on exactly its first 32
  // edges after every gap in its clock, and flush_b must be high for the 32
  // cycles after each edge that opens port B's gates. A reset reopens the
  // gates with no flush, and test mode runs the lane clock whatever the gates.
  localparam int FLUSH_CYCLES = 32;
  realtime last_lane_edge = 0.0;
  int      flush_left_a = 0;
  int      flush_left_b = 0;
  int      settled_a = 0;
  int      settled_b = 0;
  logic    gate_was_b = 1'b1;
  int      flush_wakes [2] = '{0, 0};
  bit      flush_checks = 1'b1;

  always @(posedge lane_clk) begin
    automatic bit gap = $realtime - last_lane_edge > 1.9;
    last_lane_edge = $realtime;
    if (lane_rst || test_mode || !flush_checks) begin
      settled_a = 0;
      flush_left_a = 0;
    end else begin
      if (gap && settled_a >= 8) begin
        flush_left_a = FLUSH_CYCLES;
        flush_wakes[0]++;
      end
      if (settled_a >= 8 && flush_a !== (flush_left_a > 0)) begin
        fail($sformatf("lane a0 sampled flush %b with %0d flushed edges due", flush_a, flush_left_a));
      end
      if (flush_left_a > 0) begin
        flush_left_a--;
      end
      if (settled_a < 8) begin
        settled_a++;
      end
    end
  end

  always @(posedge clk_b) begin
    if (!rst_b_n || test_mode || !flush_checks) begin
      settled_b = 0;
      flush_left_b = 0;
    end else begin
      if (settled_b >= 8 && flush_b !== (flush_left_b > 0)) begin
        fail($sformatf("flush_b is %b with %0d flushed cycles due", flush_b, flush_left_b));
      end
      if (flush_left_b > 0) begin
        flush_left_b--;
      end
      if (gate_en_b && !gate_was_b && settled_b >= 8) begin
        flush_left_b = FLUSH_CYCLES;
        flush_wakes[1]++;
      end
      if (settled_b < 8) begin
        settled_b++;
      end
    end
    gate_was_b = gate_en_b;
  end

  task automatic wait_gate_a(input logic level, input int limit, input string what, output int cycles);
    cycles = 0;
    while (gate_en_a !== level && cycles < limit) begin
      @(posedge clk_a);
      cycles++;
    end
    if (gate_en_a !== level) begin
      fail($sformatf("%s: gate A not %0d after %0d cycles", what, level, limit));
    end
  endtask

  task automatic release_resets();
    repeat (10) @(posedge clk_a);
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    @(posedge clk_adp);
    engine_rst = 1'b0;
    hclk_rst = 1'b0;
    repeat (20) @(posedge clk_a);
  endtask

  // The port reset opens a closed gate as soon as it leaves the synchroniser
  task automatic test_reset_opens_gate();
    int cycles;
    lpi_b_state = LPI_QUIET;
    repeat (60) @(posedge clk_b);
    if (gate_en_b) begin
      fail("gate B not closed in quiet");
    end
    #0.1;
    rst_b_n = 1'b0;
    repeat (3) @(posedge clk_b);
    #0.1;
    if (!gate_en_b) begin
      fail("gate B not opened three cycles after the port reset");
    end
    lpi_b_state = LPI_ACTIVE;
    repeat (10) @(posedge clk_b);
    rst_b_n = 1'b1;
    repeat (20) @(posedge clk_b);
  endtask

  // Port reset forces the gates open
  task automatic test_port_reset();
    lpi_a_state = LPI_QUIET;
    lpi_b_state = LPI_QUIET;
    repeat (30) @(posedge clk_a);
    if (!gate_en_a || !gate_en_b) begin
      fail("gate closed during the port reset");
    end
    lpi_a_state = LPI_ACTIVE;
    lpi_b_state = LPI_ACTIVE;
    release_resets();
    if (!gate_en_a || !gate_en_b) begin
      fail("gate closed on an active port");
    end
  endtask

  // Quiet entry and exit with the engine running
  task automatic test_quiet_running();
    int cycles;
    for (int delay = 1; delay < 12; delay += 3) begin
      ack_delay = delay;
      @(posedge clk_a);
      lpi_a_state = LPI_QUIET;
      wait_gate_a(1'b0, 64, "quiet entry", cycles);
      if (!release_req[0] || !release_ack[0]) begin
        fail("gate closed without the release handshake");
      end
      repeat (20) @(posedge clk_a);
      @(posedge clk_a);
      lpi_a_state = LPI_WAKE;
      wait_gate_a(1'b1, 3, "wake", cycles);
      repeat (40) @(posedge clk_a);
      if (release_req[0] || release_ack[0]) begin
        fail("release not withdrawn");
      end
      lpi_a_state = LPI_ACTIVE;
      repeat (5) @(posedge clk_a);
    end
  endtask

  // A link that is not idle keeps the gate open
  task automatic test_links_busy();
    int cycles;
    ack_delay = 3;
    for (int link = 0; link < 4; link++) begin
      link_idle_a = ~(4'd1 << link);
      lpi_a_state = LPI_QUIET;
      repeat (60) @(posedge clk_a);
      if (!gate_en_a) begin
        fail($sformatf("gate closed with link %0d busy", link));
      end
      link_idle_a = 4'hF;
      wait_gate_a(1'b0, 3, "links idle", cycles);
      lpi_a_state = LPI_SLEEP;
      wait_gate_a(1'b1, 3, "sleep", cycles);
      repeat (40) @(posedge clk_a);
    end
    lpi_a_state = LPI_ACTIVE;
  endtask

  // Quiet again before the engine's last acknowledge has fallen. The gap
  // sweeps the time at which the engine drops that acknowledge.
  task automatic test_quick_requiet();
    int cycles;
    ack_delay = 6;
    for (int gap = 1; gap < 40; gap++) begin
      lpi_a_state = LPI_QUIET;
      wait_gate_a(1'b0, 200, "first quiet", cycles);
      @(posedge clk_a);
      lpi_a_state = LPI_ACTIVE;
      repeat (gap) @(posedge clk_a);
      lpi_a_state = LPI_QUIET;
      repeat (100) @(posedge clk_a);
      if (gate_en_a || !release_ack[0]) begin
        fail($sformatf("second quiet period after %0d cycles not granted", gap));
      end
      lpi_a_state = LPI_ACTIVE;
      repeat (60) @(posedge clk_a);
    end
  endtask

  // A command raised on the edge that resets the engine, while port A waits
  // for its release, must reach the link before the reset counts as a grant.
  // The request comes from the gated clock and a longer wire, so it is
  // skewed late against the reset by up to 1.2 ns.
  task automatic test_request_at_engine_reset();
    ack_delay = 1000;
    for (int trial = 0; trial < 48; trial++) begin
      lpi_a_state = LPI_QUIET;
      repeat (10 + trial) @(posedge clk_adp);
      engine_rst = 1'b1;
      #(0.1 * (trial % 13));
      cmd_req = 1'b1;
      @(posedge clk_adp);
      #(0.1 * (trial % 13));
      cmd_req = 1'b0;
      repeat (40) @(posedge clk_a);
      if (gate_en_a) begin
        fail("port A not gated in quiet with the engine in reset");
      end
      lpi_a_state = LPI_ACTIVE;
      repeat (30) @(posedge clk_a);
      @(posedge clk_adp);
      engine_rst = 1'b0;
      repeat (30) @(posedge clk_a);
    end
    ack_delay = 6;
  endtask

  // With the engine in reset the release counts as granted
  task automatic test_quiet_engine_reset();
    int cycles;
    @(posedge clk_adp);
    engine_rst = 1'b1;
    repeat (20) @(posedge clk_a);
    @(posedge clk_a);
    lpi_b_state = LPI_QUIET;
    lpi_a_state = LPI_QUIET;
    wait_gate_a(1'b0, 16, "quiet in engine reset", cycles);
    if (gate_en_b) begin
      fail("gate B open in quiet with the engine in reset");
    end
    lpi_a_state = LPI_ACTIVE;
    wait_gate_a(1'b1, 3, "active in engine reset", cycles);
    // The engine leaves reset and grants the release itself
    @(posedge clk_adp);
    engine_rst = 1'b0;
    repeat (100) @(posedge clk_a);
    if (gate_en_b || !release_ack[1]) begin
      fail("gate B not closed after the engine left reset");
    end
    lpi_b_state = LPI_ACTIVE;
    repeat (60) @(posedge clk_a);
  endtask

  // Engine reset in the middle of a quiet period keeps the gates closed
  task automatic test_engine_reset_in_quiet();
    int cycles;
    lpi_a_state = LPI_QUIET;
    wait_gate_a(1'b0, 64, "quiet", cycles);
    @(posedge clk_adp);
    engine_rst = 1'b1;
    repeat (40) @(posedge clk_a);
    if (gate_en_a) begin
      fail("gate reopened by an engine reset in quiet");
    end
    @(posedge clk_adp);
    engine_rst = 1'b0;
    repeat (60) @(posedge clk_a);
    lpi_a_state = LPI_ACTIVE;
    repeat (60) @(posedge clk_a);
  endtask

  // Each reason to keep the engine's gate open
  task automatic check_engine_gate(input logic want, input string what);
    repeat (8) @(posedge clk_adp);
    if (engine_gate_en !== want) begin
      fail($sformatf("engine gate %0d with %s", engine_gate_en, what));
    end
  endtask

  task automatic test_engine_gate();
    check_engine_gate(1'b0, "nothing to do");
    @(posedge clk_adp);
    engine_rst = 1'b1;
    check_engine_gate(1'b1, "the engine in reset");
    engine_rst = 1'b0;
    check_engine_gate(1'b0, "the reset over");
    busy = 1'b1;
    check_engine_gate(1'b1, "busy");
    busy = 1'b0;
    reg_win_req = 1'b1;
    check_engine_gate(1'b1, "a window request");
    win_ack = 1'b1;
    check_engine_gate(1'b0, "the window answered");
    reg_win_req = 1'b0;
    check_engine_gate(1'b1, "the window request withdrawn");
    win_ack = 1'b0;
    check_engine_gate(1'b0, "the window handshake over");
    reg_adapt_en = 1'b1;
    check_engine_gate(1'b1, "adaptation on");
    ack_delay = 40;
    lpi_a_state = LPI_QUIET;
    lpi_b_state = LPI_QUIET;
    repeat (20) @(posedge clk_adp);
    if (!engine_gate_en) begin
      fail("engine gate closed with releases pending");
    end
    repeat (60) @(posedge clk_adp);
    check_engine_gate(1'b0, "adaptation on and both ports released");
    reg_adapt_en = 1'b0;
    check_engine_gate(1'b0, "adaptation off and both ports released");
    lpi_a_state = LPI_ACTIVE;
    lpi_b_state = LPI_ACTIVE;
    repeat (10) @(posedge clk_adp);
    if (!engine_gate_en) begin
      fail("engine gate closed with a withdrawal pending");
    end
    repeat (60) @(posedge clk_adp);
    check_engine_gate(1'b0, "both ports active");
    ack_delay = 6;
    clear_auto = 1'b0;
    reg_clear_req = 1'b1;
    check_engine_gate(1'b1, "a clear pending");
    clear_auto = 1'b1;
    while (!reg_clear_ack) begin
      @(posedge clk_adp);
    end
    reg_clear_req = 1'b0;
    check_engine_gate(1'b0, "the clear done");
  endtask

  // Clear handshake and the pending clear
  task automatic test_clear();
    int earlier;
    earlier = clear_dones;
    clear_delay = 20;
    reg_clear_req = 1'b1;
    repeat (6) @(posedge clk_adp);
    if (!clear_req) begin
      fail("clear not pending");
    end
    if (reg_clear_ack) begin
      fail("clear acknowledged while pending");
    end
    // An engine reset does not drop the pending clear
    engine_rst = 1'b1;
    repeat (10) @(posedge clk_adp);
    engine_rst = 1'b0;
    if (!clear_req) begin
      fail("engine reset dropped the pending clear");
    end
    while (!reg_clear_ack) begin
      @(posedge clk_adp);
    end
    if (clear_req) begin
      fail("clear acknowledged before it was done");
    end
    reg_clear_req = 1'b0;
    repeat (6) @(posedge clk_adp);
    if (reg_clear_ack) begin
      fail("clear acknowledge did not fall");
    end
    if (clear_dones != earlier + 1) begin
      fail($sformatf("%0d clears for one request", clear_dones - earlier));
    end
    // The hclk reset keeps a clear pending while it lasts
    clear_delay = 2;
    hclk_rst = 1'b1;
    repeat (40) @(posedge clk_adp);
    if (!clear_req) begin
      fail("no clear pending during the hclk reset");
    end
    hclk_rst = 1'b0;
    repeat (20) @(posedge clk_adp);
    if (clear_req) begin
      fail("clear still pending after the hclk reset");
    end
  endtask

  // A clear request that arrives with clear_done of an earlier clear stays
  // pending. The bench keeps its own two-flop view of the request.
  logic [2:0] clear_req_view;

  always_ff @(posedge clk_adp) begin
    clear_req_view <= {clear_req_view[1:0], reg_clear_req};
  end

  always @(posedge clk_adp) begin
    if (clear_done && clear_req_view[1] && !clear_req_view[2]) begin
      @(posedge clk_adp);
      #0.1;
      if (!clear_req) begin
        fail("new clear lost against clear_done");
      end
    end
  end

  task automatic test_clear_meets_done();
    for (int offset = 0; offset < 12; offset++) begin
      clear_delay = 6;
      @(posedge clk_adp);
      hclk_rst = 1'b1;
      @(posedge clk_adp);
      hclk_rst = 1'b0;
      repeat (offset) @(posedge clk_adp);
      reg_clear_req = 1'b1;
      while (!reg_clear_ack) begin
        @(posedge clk_adp);
      end
      reg_clear_req = 1'b0;
      while (reg_clear_ack) begin
        @(posedge clk_adp);
      end
      repeat (10) @(posedge clk_adp);
    end
  endtask

  task automatic test_test_mode();
    flush_checks = 1'b0;
    @(posedge clk_a);
    rst_a_n = 1'b0;
    test_mode = 1'b1;
    repeat (10) @(posedge clk_a);
    lpi_a_state = LPI_QUIET;
    repeat (60) @(posedge clk_a);
    if (gate_en_a) begin
      fail("port reset not held released in test mode");
    end
    lpi_a_state = LPI_ACTIVE;
    test_mode = 1'b0;
    repeat (10) @(posedge clk_a);
    rst_a_n = 1'b1;
    repeat (10) @(posedge clk_a);
  endtask

  initial begin : watchdog
    #1ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    test_port_reset();
    test_quiet_running();
    test_links_busy();
    test_quick_requiet();
    test_request_at_engine_reset();
    test_reset_opens_gate();
    test_quiet_engine_reset();
    test_engine_reset_in_quiet();
    test_engine_gate();
    test_clear();
    test_clear_meets_done();
    test_test_mode();
    $display("note: %0d wakes of lane a0 and %0d of port B with their flush checked", flush_wakes[0], flush_wakes[1]);
    if (flush_wakes[0] < 4 || flush_wakes[1] < 2) begin
      fail("too few wakes to check the flush");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
