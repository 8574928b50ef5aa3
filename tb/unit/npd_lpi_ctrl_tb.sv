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
  logic       wake_a;
  logic       wake_b;
  logic       engine_rst = 1'b1;
  logic [1:0] release_req;
  logic [1:0] release_ack;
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
    .wake_a         (wake_a),
    .wake_b         (wake_b),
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
  // acknowledged. A case can drive the acknowledge itself (ack_forced) to
  // place its fall against engine_rst more finely than clk_adp allows.
  logic [1:0] model_ack = 2'b00;
  logic [1:0] forced_ack = 2'b00;
  bit         ack_forced = 1'b0;

  assign release_ack = ack_forced ? forced_ack : model_ack;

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
      model_ack <= 2'b00;
      ack_count <= '{0, 0};
      reset_exit_age <= 0;
    end else begin
      reset_exit_age <= reset_exit_age + 1;
      for (int p = 0; p < 2; p++) begin
        if (release_req[p] != model_ack[p]) begin
          if (ack_count[p] + 1 >= ack_delay) begin
            model_ack[p] <= release_req[p];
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

  // Once a port's gates have closed with QUIET registered they stay closed
  // until another state is registered. The only other reopening is the one
  // that an engine reset asserted while the gates are closed on the
  // engine's acknowledge gives (NPD interface specification, Wake marker), so
  // the watch rests while the engine is in reset and for 12 port cycles
  // after, and while the port is in reset or in test mode.
  bit closed_in_quiet [2] = '{1'b0, 1'b0};
  int engine_rst_age [2] = '{1000, 1000};
  int quiet_reopenings = 0;

  task automatic quiet_watch(input int port, input logic gate_en, input logic [1:0] state,
                             input logic port_rst);
    string name = port == 0 ? "A" : "B";
    engine_rst_age[port] = engine_rst ? 0 : engine_rst_age[port] + 1;
    if (port_rst || test_mode || engine_rst_age[port] <= 12 || state !== LPI_QUIET) begin
      closed_in_quiet[port] = 1'b0;
    end else if (gate_en === 1'b0) begin
      closed_in_quiet[port] = 1'b1;
    end else if (closed_in_quiet[port]) begin
      fail($sformatf("port %s gates reopened with QUIET registered", name));
      quiet_reopenings++;
      closed_in_quiet[port] = 1'b0;
    end
  endtask

  always @(posedge clk_a) begin
    quiet_watch(0, gate_en_a, u_lpi.state_a, u_lpi.port_a_rst);
  end

  always @(posedge clk_b) begin
    quiet_watch(1, gate_en_b, u_lpi.state_b, u_lpi.port_b_rst);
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

  // Wake watch, from the gate enables alone. The links' enable registers load
  // gate_en at every port edge, and watch_held follows them. An edge at which
  // they load 1 after holding 0 is a wake's E0, and each later edge while
  // they hold 1 is a lane edge. The lanes must sample flush high on a wake's
  // first 32 lane edges, and the marker is due in the cycle after its third
  // lane edge and in no other.
  bit   watch_on = 1'b0;
  logic watch_held [2] = '{1'b1, 1'b1};
  bit   marker_due [2] = '{1'b0, 1'b0};
  int   wake_edges [2] = '{0, 0};
  int   watch_wakes [2] = '{0, 0};
  int   watch_lane_edges [2] = '{0, 0};
  int   watch_flushed [2] = '{0, 0};
  int   markers_seen [2] = '{0, 0};
  int   markers_due [2] = '{0, 0};
  int   lane_a0_edges = 0;

  task automatic watch_edge(input int port, input logic gate_en, input logic flush, input logic wake);
    string name = port == 0 ? "A" : "B";
    if (watch_on) begin
      if (wake !== marker_due[port]) begin
        fail($sformatf("port %s marker %b with %0d due, %0d lane edges into the wake",
                       name, wake, marker_due[port], wake_edges[port]));
      end
      markers_seen[port] += int'(wake === 1'b1);
      markers_due[port] += int'(marker_due[port]);
    end
    marker_due[port] = 1'b0;

    if (watch_held[port] === 1'b1) begin
      wake_edges[port]++;
      marker_due[port] = wake_edges[port] == 3;
      if (watch_on) begin
        watch_lane_edges[port]++;
        if (flush !== (wake_edges[port] <= FLUSH_CYCLES)) begin
          fail($sformatf("port %s flush %b at lane edge %0d of the wake", name, flush, wake_edges[port]));
        end
        watch_flushed[port] += int'(flush === 1'b1);
      end
    end else if (gate_en === 1'b1) begin
      wake_edges[port] = 0;
      watch_wakes[port] += int'(watch_on);
    end
    watch_held[port] = gate_en;
  endtask

  always @(posedge clk_a) begin
    watch_edge(0, gate_en_a, flush_a, wake_a);
  end

  always @(posedge clk_b) begin
    watch_edge(1, gate_en_b, flush_b, wake_b);
  end

  always @(posedge lane_clk) begin
    lane_a0_edges += int'(watch_on);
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

  // A short excursion out of QUIET before the engine has acknowledged the
  // release: the gates open at once, and a later QUIET must not take the
  // acknowledge of the first request as the grant of the second. With the
  // engine answering on its first edge, ACTIVE for 2 samples, QUIET for 8,
  // SLEEP for 2 and QUIET again reopened the gates in QUIET when the request
  // was withdrawn before its acknowledge. The sweep covers the lengths
  // around that case and three answer delays.
  task automatic test_requiet_through_sleep();
    int cycles;
    int trials = 0;
    for (int delay = 1; delay <= 3; delay++) begin
      for (int active = 1; active <= 3; active++) begin
        for (int quiet = 4; quiet <= 12; quiet++) begin
          for (int sleep = 1; sleep <= 4; sleep++) begin
            ack_delay = delay;
            set_port_state(0, LPI_QUIET);
            wait_gate_a(1'b0, 200, "quiet before the excursion", cycles);
            port_cycles(0, 20);
            set_port_state(0, LPI_ACTIVE);
            port_cycles(0, active - 1);
            set_port_state(0, LPI_QUIET);
            port_cycles(0, quiet - 1);
            set_port_state(0, LPI_SLEEP);
            port_cycles(0, sleep - 1);
            set_port_state(0, LPI_QUIET);
            port_cycles(0, 120);
            if (gate_en_a !== 1'b0 || release_ack[0] !== 1'b1) begin
              fail($sformatf("QUIET after ACTIVE %0d, QUIET %0d, SLEEP %0d with answer delay %0d not granted",
                             active, quiet, sleep, delay));
            end
            set_port_state(0, LPI_ACTIVE);
            port_cycles(0, 60);
            trials++;
          end
        end
      end
    end
    ack_delay = 6;
    $display("note: %0d excursions out of QUIET, %0d reopenings in QUIET", trials, quiet_reopenings);
  endtask

  // A request outside QUIET with the engine in reset is withdrawn at once:
  // the reset has cleared the acknowledge, and an engine that leaves the
  // reset must not find an active port released. Port A enters QUIET with
  // no answer from the engine, the engine is reset and port A goes ACTIVE.
  int withdraw_late = 0;

  task automatic test_withdraw_in_engine_reset();
    for (int hold = 0; hold < 4; hold++) begin
      ack_delay = 1000;
      set_port_state(0, LPI_QUIET);
      port_cycles(0, 20);
      if (u_lpi.release_a !== 1'b1) begin
        fail("withdrawal in engine reset: no release request in QUIET");
      end
      @(posedge clk_adp);
      engine_rst = 1'b1;
      port_cycles(0, 6 + hold);
      set_port_state(0, LPI_ACTIVE);
      // registered on the next edge, withdrawn on the one after
      port_cycles(0, 2);
      #0.1;
      if (u_lpi.release_a !== 1'b0) begin
        fail("port A release request kept outside QUIET with the engine in reset");
        withdraw_late++;
      end
      port_cycles(0, 20);
      ack_delay = 1;
      @(posedge clk_adp);
      engine_rst = 1'b0;
      for (int i = 0; i < 40; i++) begin
        @(posedge clk_adp);
        if (release_req[0] !== 1'b0 || release_ack[0] !== 1'b0) begin
          fail("engine out of reset found active port A released");
          withdraw_late++;
          break;
        end
      end
      ack_delay = 6;
      port_cycles(0, 40);
    end
    $display("note: 4 withdrawals in an engine reset, %0d late", withdraw_late);
  endtask

  // The engine may leave its reset before the port sees it, acknowledge a
  // request that the port then withdraws as in the reset, and drop that
  // acknowledge once it sees the withdrawal. Port A enters QUIET with the
  // engine in reset; the reset ends at one of four phases against clk_a, and
  // port A leaves QUIET for 1 to 3 cycles, from 3.75 ns before the reset's
  // end to 3.75 ns after it in steps of half a port cycle. The engine answers
  // on its first edge. Once the gates have closed in QUIET on the engine's
  // acknowledge they must stay closed, and the port must end granted. (The
  // gates may close on the reset's own grant and reopen when it ends, before
  // the acknowledge: that is the engine reset's reopening.)
  int stale_reopenings = 0;

  task automatic test_withdraw_at_reset_end();
    int  trials = 0;
    bit  closed_on_ack;
    for (int phase = 0; phase < 4; phase++) begin
      for (int shift = -6; shift <= 6; shift++) begin
        for (int active = 1; active <= 3; active++) begin
          ack_delay = 1;
          @(posedge clk_adp);
          engine_rst = 1'b1;
          set_port_state(0, LPI_QUIET);
          port_cycles(0, 20);
          @(posedge clk_adp);
          #(0.3 * phase);
          fork
            begin
              #5.0;
              engine_rst = 1'b0;
            end
            begin
              #(5.05 + 0.625 * shift);
              lpi_a_state = LPI_ACTIVE;
              #(1.25 * active);
              lpi_a_state = LPI_QUIET;
            end
          join
          closed_on_ack = 1'b0;
          for (int i = 0; i < 150; i++) begin
            port_cycles(0, 1);
            #0.1;
            if (u_lpi.state_a == LPI_QUIET) begin
              if (!gate_en_a && u_lpi.release_a && u_lpi.ack_a) begin
                closed_on_ack = 1'b1;
              end else if (gate_en_a && closed_on_ack) begin
                fail($sformatf("port A gates reopened in QUIET after closing on the acknowledge (reset phase %0d, shift %0d, %0d cycles out)",
                               phase, shift, active));
                stale_reopenings++;
                closed_on_ack = 1'b0;
              end
            end
          end
          if (gate_en_a !== 1'b0 || release_ack[0] !== 1'b1) begin
            fail($sformatf("QUIET after the excursion at the reset's end not granted (reset phase %0d, shift %0d, %0d cycles out)",
                           phase, shift, active));
          end
          set_port_state(0, LPI_ACTIVE);
          port_cycles(0, 60);
          trials++;
        end
      end
    end
    ack_delay = 6;
    $display("note: %0d excursions out of QUIET at the engine reset's end, %0d reopenings after closing on the acknowledge",
             trials, stale_reopenings);
  endtask

  // An excursion out of QUIET well inside an engine reset: the withdrawal's
  // wait ends while the port still sees the engine in reset, the port raises
  // its request again in the reset, and when the reset ends the gates stay
  // closed on the reset's grant and then on the engine's acknowledge, as for
  // a port that stayed in QUIET. Port A leaves QUIET for 2 cycles and the
  // reset ends 16 to 40 port cycles after its return.
  int long_reset_reopenings = 0;

  task automatic test_withdraw_in_long_reset();
    int  trials = 0;
    bit  closed;
    for (int lead = 16; lead <= 40; lead++) begin
      ack_delay = 1;
      @(posedge clk_adp);
      engine_rst = 1'b1;
      set_port_state(0, LPI_QUIET);
      port_cycles(0, 30);
      set_port_state(0, LPI_ACTIVE);
      port_cycles(0, 1);
      set_port_state(0, LPI_QUIET);
      closed = 1'b0;
      for (int i = 0; i < lead + 150; i++) begin
        if (i == lead) begin
          @(posedge clk_adp);
          #0.1;
          engine_rst = 1'b0;
        end
        port_cycles(0, 1);
        #0.1;
        if (u_lpi.state_a == LPI_QUIET && i > 8) begin
          if (!gate_en_a) begin
            closed = 1'b1;
          end else if (closed) begin
            fail($sformatf("port A gates reopened in QUIET at the end of an engine reset %0d cycles after an excursion", lead));
            long_reset_reopenings++;
            closed = 1'b0;
          end
        end
      end
      if (gate_en_a !== 1'b0 || release_ack[0] !== 1'b1) begin
        fail($sformatf("QUIET after an excursion %0d cycles before the engine reset's end not granted", lead));
      end
      set_port_state(0, LPI_ACTIVE);
      port_cycles(0, 60);
      trials++;
    end
    ack_delay = 6;
    $display("note: %0d excursions out of QUIET inside an engine reset, %0d reopenings at its end",
             trials, long_reset_reopenings);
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

  // Engine reset asserted while a port is released in QUIET
  task automatic port_cycles(input int port, input int count);
    repeat (count) begin
      if (port == 0) begin
        @(posedge clk_a);
      end else begin
        @(posedge clk_b);
      end
    end
  endtask

  task automatic set_port_state(input int port, input logic [1:0] state);
    port_cycles(port, 1);
    #0.1;
    if (port == 0) begin
      lpi_a_state = state;
    end else begin
      lpi_b_state = state;
    end
  endtask

  function automatic logic port_gate(input int port);
    return port == 0 ? gate_en_a : gate_en_b;
  endfunction

  int mark_wakes;
  int mark_edges;
  int mark_flushed;
  int mark_seen;
  int mark_due;
  int mark_lane_a0;
  int reopenings_seen = 0;
  int reopenings_due = 0;
  int reopen_edges_seen = 0;
  int reopen_edges_due = 0;
  int reopen_markers_seen = 0;
  int reopen_markers_due = 0;

  task automatic mark_watch(input int port);
    mark_wakes = watch_wakes[port];
    mark_edges = watch_lane_edges[port];
    mark_flushed = watch_flushed[port];
    mark_seen = markers_seen[port];
    mark_due = markers_due[port];
    mark_lane_a0 = lane_a0_edges;
  endtask

  // Counts since the last mark against what the phase must show. A negative
  // edges_due takes any count.
  task automatic check_phase(input int port, input string what, input int wakes_due, input int edges_due,
                             output int wakes, output int edges, output int seen, output int due);
    int flushed;
    wakes = watch_wakes[port] - mark_wakes;
    edges = watch_lane_edges[port] - mark_edges;
    flushed = watch_flushed[port] - mark_flushed;
    seen = markers_seen[port] - mark_seen;
    due = markers_due[port] - mark_due;
    $display("%s: wakes %0d of %0d due, lane edges %0d, flushed %0d, markers %0d seen of %0d due",
             what, wakes, wakes_due, edges, flushed, seen, due);
    if (wakes != wakes_due) begin
      fail($sformatf("%s: %0d wakes, %0d due", what, wakes, wakes_due));
    end
    if (edges_due >= 0 && edges != edges_due) begin
      fail($sformatf("%s: gates passed %0d lane edges, %0d due", what, edges, edges_due));
    end
    if (flushed != (edges < FLUSH_CYCLES ? edges : FLUSH_CYCLES)) begin
      fail($sformatf("%s: %0d flushed lane edges of %0d", what, flushed, edges));
    end
    if (seen != due) begin
      fail($sformatf("%s: %0d markers seen, %0d due", what, seen, due));
    end
    if (port == 0 && lane_a0_edges - mark_lane_a0 != edges) begin
      fail($sformatf("%s: lane a0 clocked %0d times, the gate enables give %0d",
                     what, lane_a0_edges - mark_lane_a0, edges));
    end
    mark_watch(port);
  endtask

  // engine_rst rises just after port edge 0 and the acknowledge falls just
  // after edge ack_lag. Through the two-flop synchronisers the port sees the
  // acknowledge fall after edge ack_lag + 2 and the engine in reset after
  // edge 2, and the reset's three-stage line grants the release after edge 5.
  // The gate enables are high for the 3 - ack_lag cycles between, so the
  // gates pass that many lane edges.
  task automatic test_reopen_at_engine_reset(input int port);
    string name = port == 0 ? "A" : "B";
    int    wakes;
    int    edges;
    int    seen;
    int    due;
    int    cycles;

    for (int ack_lag = 0; ack_lag <= 3; ack_lag++) begin
      automatic int    reopen_due = 3 - ack_lag;
      automatic string trial = $sformatf("port %s, acknowledge lag %0d", name, ack_lag);

      // Quiet and released
      ack_delay = 6;
      set_port_state(port, LPI_QUIET);
      cycles = 0;
      while ((port_gate(port) !== 1'b0 || release_ack[port] !== 1'b1) && cycles < 200) begin
        port_cycles(port, 1);
        cycles++;
      end
      if (port_gate(port) !== 1'b0 || release_ack[port] !== 1'b1) begin
        fail($sformatf("%s: not released in QUIET", trial));
      end
      port_cycles(port, 20);

      // Reset asserted, acknowledge dropped ack_lag edges later
      mark_watch(port);
      watch_on = 1'b1;
      forced_ack = model_ack;
      ack_forced = 1'b1;
      port_cycles(port, 1);
      #0.1;
      engine_rst = 1'b1;
      port_cycles(port, ack_lag);
      #0.1;
      forced_ack[port] = 1'b0;
      port_cycles(port, 40);
      check_phase(port, {trial, ", asserted"}, int'(reopen_due > 0), reopen_due, wakes, edges, seen, due);
      reopenings_seen += wakes;
      reopenings_due += int'(reopen_due > 0);
      reopen_edges_seen += edges;
      reopen_edges_due += reopen_due;
      reopen_markers_seen += seen;
      reopen_markers_due += due;
      if (port_gate(port) !== 1'b0) begin
        fail($sformatf("%s: gates open with the engine in reset", trial));
      end

      // Reset released, the engine acknowledging on its first edge out of it
      ack_delay = 1;
      ack_forced = 1'b0;
      @(posedge clk_adp);
      #0.1;
      engine_rst = 1'b0;
      port_cycles(port, 64);
      check_phase(port, {trial, ", released"}, 0, 0, wakes, edges, seen, due);
      if (release_ack[port] !== 1'b1) begin
        fail($sformatf("%s: release not acknowledged after the engine reset", trial));
      end

      // Wake, whose marker follows the short wake's
      set_port_state(port, LPI_ACTIVE);
      port_cycles(port, 64);
      check_phase(port, {trial, ", wake"}, 1, -1, wakes, edges, seen, due);
      if (due != 1) begin
        fail($sformatf("%s, wake: %0d markers due from the gates", trial, due));
      end
      watch_on = 1'b0;
      ack_delay = 6;
      port_cycles(port, 20);
    end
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
    test_requiet_through_sleep();
    test_withdraw_in_engine_reset();
    test_withdraw_at_reset_end();
    test_withdraw_in_long_reset();
    test_request_at_engine_reset();
    test_reset_opens_gate();
    test_quiet_engine_reset();
    test_engine_reset_in_quiet();
    test_reopen_at_engine_reset(0);
    test_reopen_at_engine_reset(1);
    test_engine_gate();
    test_clear();
    test_clear_meets_done();
    test_test_mode();
    $display("note: %0d wakes of lane a0 and %0d of port B with their flush checked", flush_wakes[0], flush_wakes[1]);
    if (flush_wakes[0] < 4 || flush_wakes[1] < 2) begin
      fail("too few wakes to check the flush");
    end
    $display("note: engine reset reopenings %0d seen, %0d due, with %0d lane edges seen, %0d due",
             reopenings_seen, reopenings_due, reopen_edges_seen, reopen_edges_due);
    $display("note: markers in the reopenings %0d seen, %0d due; in every watched cycle %0d seen, %0d due",
             reopen_markers_seen, reopen_markers_due, markers_seen[0] + markers_seen[1],
             markers_due[0] + markers_due[1]);
    if (reopenings_seen != reopenings_due || reopen_edges_seen != reopen_edges_due
        || reopen_markers_seen != reopen_markers_due
        || markers_seen[0] + markers_seen[1] != markers_due[0] + markers_due[1]) begin
      fail("engine reset reopenings or their markers differ from the gate enables");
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
