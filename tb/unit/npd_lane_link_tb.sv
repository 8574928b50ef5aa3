// Unit bench of the lane link, with a behavioural lane on the gated clock and
// a behavioural engine on a clock that drifts against the port clock

`timescale 1ns/1ps

module npd_lane_link_tb;

  localparam logic [1:0] OP_SNAPSHOT = 2'b01;
  localparam int GUARD_CYCLES = 8;

  logic clk = 1'b0;
  logic clk_adp = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic gate_en = 1'b1;
  logic lane_clk;
  logic lane_rst;
  logic idle;

  // Port clock at 1.25 ns, engine clock slightly off 2.5 ns so that the phase
  // between them sweeps through every value during a run
  always #0.625 clk = ~clk;

  initial begin
    #0.3;
    forever #1.2507 clk_adp = ~clk_adp;
  end

  logic        cmd_req = 1'b0;
  logic [1:0]  cmd_op = 2'd0;
  logic [4:0]  cmd_tap = 5'd0;
  logic [11:0] cmd_coef = 12'd0;
  logic        cmd_ack;
  logic        lane_cmd_valid;
  logic [1:0]  lane_cmd_op;
  logic [4:0]  lane_cmd_tap;
  logic [11:0] lane_cmd_coef;
  logic        lane_cmd_done = 1'b0;

  int errors = 0;

  npd_lane_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .gate_en        (gate_en),
    .lane_clk       (lane_clk),
    .lane_rst       (lane_rst),
    .idle           (idle),
    .cmd_req        (cmd_req),
    .cmd_op         (cmd_op),
    .cmd_tap        (cmd_tap),
    .cmd_coef       (cmd_coef),
    .cmd_ack        (cmd_ack),
    .lane_cmd_valid (lane_cmd_valid),
    .lane_cmd_op    (lane_cmd_op),
    .lane_cmd_tap   (lane_cmd_tap),
    .lane_cmd_coef  (lane_cmd_coef),
    .lane_cmd_done  (lane_cmd_done)
  );

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Lane model: answers each accepted strobe after lane_delay cycles and
  // reports a strobe that arrives while a command is still in progress
  int           lane_delay = 3;
  int           remaining = 0;
  bit           lane_busy = 1'b0;
  logic [18:0]  received [$];
  logic [18:0]  current = 19'd0;
  logic [18:0]  last_done = 19'd0;
  int           done_count = 0;
  bit           valid_last = 1'b0;

  always @(posedge lane_clk) begin
    lane_cmd_done <= 1'b0;
    valid_last <= lane_cmd_valid;
    if (lane_busy && {lane_cmd_op, lane_cmd_tap, lane_cmd_coef} !== current) begin
      fail("command bundle changed while the lane works on it");
    end
    if (lane_cmd_valid && valid_last) begin
      fail("cmd_valid high for two cycles");
    end
    if (lane_rst) begin
      lane_busy <= 1'b0;
      if (lane_cmd_valid) begin
        fail("cmd_valid while the lane is in reset");
      end
    end else if (lane_busy) begin
      if (lane_cmd_valid) begin
        fail("cmd_valid while a command is in progress");
      end
      if (remaining == 1) begin
        lane_cmd_done <= 1'b1;
        lane_busy <= 1'b0;
        last_done <= current;
        done_count <= done_count + 1;
      end
      remaining <= remaining - 1;
    end else if (lane_cmd_valid) begin
      received.push_back({lane_cmd_op, lane_cmd_tap, lane_cmd_coef});
      current <= {lane_cmd_op, lane_cmd_tap, lane_cmd_coef};
      if (lane_delay == 1) begin
        lane_cmd_done <= 1'b1;
        last_done <= {lane_cmd_op, lane_cmd_tap, lane_cmd_coef};
        done_count <= done_count + 1;
      end else begin
        lane_busy <= 1'b1;
        remaining <= lane_delay - 1;
      end
    end
  end

  // The link is never idle while the lane works or the acknowledge is high
  always @(posedge clk) begin
    if (idle && (cmd_ack || lane_busy || lane_cmd_valid)) begin
      fail("idle while a command is in progress");
    end
  end

  // Engine model with its own acknowledge synchroniser
  logic [1:0] ack_adp;

  always_ff @(posedge clk_adp) begin
    ack_adp <= {ack_adp[0], cmd_ack};
  end

  task automatic scramble_bundle();
    cmd_op = 2'($urandom);
    cmd_tap = 5'($urandom);
    cmd_coef = 12'($urandom);
  endtask

  // One four-phase command. A request that is not acknowledged within
  // timeout cycles is dropped and its bundle held for the guard time.
  // An acknowledge must follow the lane's cmd_done for this very bundle.
  task automatic send(input logic [18:0] bundle, input int timeout, output bit acked);
    int cycles;
    int done_before;
    @(posedge clk_adp);
    while (ack_adp[1]) begin
      @(posedge clk_adp);
    end
    {cmd_op, cmd_tap, cmd_coef} = bundle;
    cmd_req = 1'b1;
    done_before = done_count;
    cycles = 0;
    acked = 1'b0;
    while (cycles < timeout) begin
      @(posedge clk_adp);
      cycles++;
      if (ack_adp[1]) begin
        acked = 1'b1;
        if (done_count == done_before || last_done !== bundle) begin
          fail("acknowledge before the lane finished the command");
        end
        break;
      end
    end
    cmd_req = 1'b0;
    if (acked) begin
      cycles = 0;
      while (ack_adp[1] && cycles < 64) begin
        @(posedge clk_adp);
        cycles++;
      end
      if (ack_adp[1]) begin
        fail("acknowledge did not fall");
      end
    end else begin
      repeat (GUARD_CYCLES) @(posedge clk_adp);
    end
    scramble_bundle();
  endtask

  task automatic expect_received(input logic [18:0] bundle);
    if (received.size() == 0) begin
      fail($sformatf("command 0x%05h never reached the lane", bundle));
    end else begin
      logic [18:0] got;
      got = received.pop_front();
      if (got !== bundle) begin
        fail($sformatf("lane got 0x%05h, engine sent 0x%05h", got, bundle));
      end
    end
  endtask

  // Lane clock edges seen over a number of port clock cycles
  int lane_edges = 0;

  always @(posedge lane_clk) begin
    lane_edges++;
  end

  task automatic check_clock(input string what, input bit running);
    int start;
    repeat (4) @(posedge clk);
    start = lane_edges;
    repeat (20) @(posedge clk);
    if (running && lane_edges - start != 20) begin
      fail($sformatf("%s: %0d lane clock edges in 20 cycles", what, lane_edges - start));
    end
    if (!running && lane_edges != start) begin
      fail($sformatf("%s: lane clock still running", what));
    end
  endtask

  // In reset the gate is open and nothing is captured or acknowledged
  task automatic test_reset();
    int cycles;
    rst_n = 1'b0;
    gate_en = 1'b0;
    cmd_req = 1'b1;
    {cmd_op, cmd_tap, cmd_coef} = 19'h2_5A5A;
    check_clock("gate in reset", 1'b1);
    if (!lane_rst || cmd_ack || idle) begin
      fail("link state in reset");
    end
    if (received.size() != 0) begin
      fail("command captured in reset");
    end
    // A request already high is served in the first cycle after rst falls
    gate_en = 1'b1;
    rst_n = 1'b1;
    while (lane_rst) begin
      @(posedge lane_clk);
    end
    @(posedge lane_clk);
    if (!lane_cmd_valid) begin
      fail("request not served in the first cycle after reset");
    end
    cycles = 0;
    while (!ack_adp[1] && cycles < 64) begin
      @(posedge clk_adp);
      cycles++;
    end
    cmd_req = 1'b0;
    expect_received(19'h2_5A5A);
    while (ack_adp[1]) begin
      @(posedge clk_adp);
    end
    scramble_bundle();
  endtask

  task automatic test_commands();
    logic [18:0] bundle;
    bit acked;
    for (int i = 0; i < 40; i++) begin
      lane_delay = (i < 24) ? i + 1 : $urandom_range(1, 24);
      bundle = 19'($urandom);
      send(bundle, 64, acked);
      if (!acked) begin
        fail($sformatf("command %0d with lane delay %0d not acknowledged", i, lane_delay));
      end
      expect_received(bundle);
    end
  endtask

  // Requests dropped before cmd_done get no acknowledge. The next request
  // waits in the link until the lane has finished.
  task automatic test_abandon();
    logic [18:0] first;
    logic [18:0] second;
    bit acked;
    for (int i = 0; i < 16; i++) begin
      lane_delay = 24;
      first = 19'($urandom);
      second = 19'($urandom);
      send(first, 2 + (i % 6), acked);
      if (acked) begin
        fail("abandoned command was acknowledged");
      end
      lane_delay = $urandom_range(8, 20);
      send(second, 64, acked);
      if (!acked) begin
        fail("command after an abandoned one not acknowledged");
      end
      // The dropped request may or may not have reached the lane
      if (received.size() == 2) begin
        expect_received(first);
      end
      expect_received(second);
    end
    // A request of one engine cycle is captured whole or not at all
    for (int i = 0; i < 16; i++) begin
      lane_delay = 2;
      first = 19'($urandom);
      send(first, 1, acked);
      repeat (8) @(posedge clk_adp);
      if (received.size() == 1) begin
        expect_received(first);
      end else if (received.size() != 0) begin
        fail("short request gave several commands");
      end
    end
  endtask

  task automatic test_idle();
    bit acked;
    repeat (8) @(posedge clk);
    if (!idle) begin
      fail("link not idle without traffic");
    end
    lane_delay = 12;
    fork
      send(19'h1_2345, 64, acked);
      begin
        @(posedge cmd_req);
        repeat (5) @(posedge clk);
        if (idle) begin
          fail("idle with a request high");
        end
      end
    join
    expect_received(19'h1_2345);
    repeat (4) @(posedge clk);
    if (!idle) begin
      fail("link not idle after the handshake");
    end
  endtask

  task automatic test_gate();
    gate_en = 1'b0;
    check_clock("gate closed", 1'b0);
    if (!idle) begin
      fail("idle lost while gated");
    end
    test_mode = 1'b1;
    check_clock("gate in test mode", 1'b1);
    test_mode = 1'b0;
    check_clock("gate closed again", 1'b0);
    gate_en = 1'b1;
    check_clock("gate reopened", 1'b1);
  endtask

  // A link reset in the middle of a command drops it. A request that is
  // still high when the reset ends is served again, one that was dropped
  // during the reset is not.
  task automatic test_reset_mid_command();
    bit acked;
    lane_delay = 20;
    fork
      send(19'h3_0FF0, 64, acked);
      begin
        @(posedge lane_cmd_valid);
        repeat (4) @(posedge clk);
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    if (!acked) begin
      fail("request held through a link reset not served");
    end
    expect_received(19'h3_0FF0);
    expect_received(19'h3_0FF0);
    fork
      send(19'h0_1234, 12, acked);
      begin
        @(posedge lane_cmd_valid);
        repeat (4) @(posedge clk);
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        if (cmd_ack) begin
          fail("acknowledge in reset");
        end
        rst_n = 1'b1;
      end
    join
    if (acked) begin
      fail("command acknowledged across a link reset");
    end
    repeat (40) @(posedge clk);
    expect_received(19'h0_1234);
    lane_delay = 3;
    send(19'h2_0FF0, 64, acked);
    if (!acked) begin
      fail("command after a link reset not acknowledged");
    end
    expect_received(19'h2_0FF0);
  endtask

  initial begin : watchdog
    #1ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    test_reset();
    test_commands();
    test_abandon();
    test_idle();
    test_gate();
    test_reset_mid_command();
    if (received.size() != 0) begin
      fail($sformatf("%0d commands reached the lane unasked", received.size()));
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
