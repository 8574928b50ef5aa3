// Unit testbench of npd_engine with npd_read_bus and eight SRAM models

`timescale 1ns/1ps

module npd_engine_tb #(
  parameter int TAPS = 24
);

  localparam int ROUNDS = 3;
  localparam int ITERATIONS = 12;
  // A slot is a whole number of passes plus at most 16 cycles of fill.
  localparam int SLOT_LIMIT = 128 * ((TAPS + 1) / 2) + 16;
  localparam int ROUND_LIMIT = 8 * SLOT_LIMIT;

  // Clocks
  logic clk_free = 1'b0;
  logic lane_clk = 1'b0;
  logic hclk = 1'b0;

  always #1.25 clk_free = ~clk_free;

  initial begin
    #0.3;
    forever #0.625 lane_clk = ~lane_clk;
  end

  initial begin
    #0.9;
    forever #2.5 hclk = ~hclk;
  end

  // Engine gate, as the LPI controller drives it
  logic rst;
  logic gate_en;
  logic gate_open;
  logic clk;

  // Engine ports
  logic [7:0]        cmd_req;
  logic [7:0]        cmd_ack;
  logic [1:0]        cmd_op;
  logic [4:0]        cmd_tap;
  logic [11:0]       cmd_coef;
  logic [7:0]        snap_ready;
  logic [7:0]        rd_en;
  logic [6:0]        rd_addr;
  logic              rd_valid;
  logic [63:0]       rd_data;
  logic [1:0]        release_req;
  logic [1:0]        release_ack;
  logic              adapt_en;
  logic              clear_req;
  logic              clear_done;
  logic              cfg_req;
  logic              cfg_ack;
  logic [TAPS+15:0]  cfg_data;
  logic              win_req;
  logic              win_seq;
  logic [2:0]        win_pair;
  logic [4:0]        win_tap;
  logic              win_ack;
  logic              win_ack_seq;
  logic [16:0]       win_data;
  logic [7:0]        valid;
  logic [7:0]        skip_toggle;
  logic [15:0]       rounds_gray;
  logic              busy;
  logic [7:0]        ram_ren;
  logic [6:0]        ram_raddr;
  logic [7:0][63:0]  ram_rdata;

  always_ff @(posedge clk_free) begin
    gate_en <= rst
            || release_req != release_ack
            || busy
            || clear_req
            || win_req != win_ack
            || (adapt_en && !(&(release_req & release_ack)));
  end

  always @(negedge clk_free) begin
    gate_open <= gate_en;
  end

  assign clk = clk_free & gate_open;

  npd_engine #(.TAPS(TAPS)) dut (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (1'b0),
    .cmd_req     (cmd_req),
    .cmd_ack     (cmd_ack),
    .cmd_op      (cmd_op),
    .cmd_tap     (cmd_tap),
    .cmd_coef    (cmd_coef),
    .snap_ready  (snap_ready),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .release_req (release_req),
    .release_ack (release_ack),
    .adapt_en    (adapt_en),
    .clear_req   (clear_req),
    .clear_done  (clear_done),
    .cfg_req     (cfg_req),
    .cfg_ack     (cfg_ack),
    .cfg_data    (cfg_data),
    .win_req     (win_req),
    .win_seq     (win_seq),
    .win_pair    (win_pair),
    .win_tap     (win_tap),
    .win_ack     (win_ack),
    .win_ack_seq (win_ack_seq),
    .win_data    (win_data),
    .valid       (valid),
    .skip_toggle (skip_toggle),
    .rounds_gray (rounds_gray),
    .busy        (busy)
  );

  npd_read_bus u_read_bus (
    .clk       (clk),
    .rst       (rst),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .ram_ren   (ram_ren),
    .ram_raddr (ram_raddr),
    .ram_rdata (ram_rdata),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data)
  );

  // Test data
  string       test_name;
  logic [63:0] snaps [ROUNDS * 8 * 128];
  logic [15:0] chain [4096];
  logic [31:0] settings [4];
  logic        fixed_data;
  int          errors = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t ns: %s", $realtime, text);
    errors++;
  endtask

  // Chain s restarts from a cleared store at snapshot s; s = 0 is the plain run.
  function automatic logic [15:0] chain_word(int start, int index, int pair, int tap);
    if (fixed_data) begin
      return chain[(pair * ITERATIONS + index) * TAPS + tap - 1];
    end
    return chain[((start * ROUNDS + index) * 8 + pair) * TAPS + tap - 1];
  endfunction

  // Lanes and links
  logic        link_reset = 1'b1;
  logic [7:0]  lane_dead;
  logic [7:0]  lane_no_ready;
  int          precise_edge [8];
  logic [7:0]  ack_link;
  logic [7:0]  ack_precise;
  realtime     snap_ack_time [8];
  int          captures [8];
  int          commits [8];
  int          last_iteration [8];
  int          commit_round [8][16];
  int          commit_start [8][16];
  logic        cleared [8];
  int          read_capture [8];
  logic [11:0] shadow [8][TAPS + 1];
  logic        shadow_flag [8];
  logic [7:0]  wen;
  logic [7:0][6:0]  waddr;
  logic [7:0][63:0] wdata;

  for (genvar p = 0; p < 8; p++) begin : g_lane
    logic        req_meta;
    logic        req_seen;
    logic        req_last;
    int          delay;
    logic [1:0]  op;
    logic [4:0]  tap;
    logic [11:0] coef;
    int          capture_count;
    logic        capturing;
    int          capture_round;
    int          precise_count;
    logic        precise_now;

    fakeregfile_128x64 u_sram (
      .wclk      (lane_clk),
      .wen_in    (wen[p]),
      .waddr_in  (waddr[p]),
      .wdata_in  (wdata[p]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (clk),
      .ren_in    (ram_ren[p]),
      .raddr_in  (ram_raddr),
      .rdata_out (ram_rdata[p])
    );

    initial begin
      req_meta = 1'b0;
      req_seen = 1'b0;
      req_last = 1'b0;
      delay = 0;
      capturing = 1'b0;
      capture_count = 0;
      ack_link[p] = 1'b0;
      ack_precise[p] = 1'b0;
      precise_count = 0;
      snap_ready[p] = 1'b0;
      wen[p] = 1'b0;
    end

    always @(posedge lane_clk) begin
      req_meta <= cmd_req[p];
      req_seen <= req_meta;
      req_last <= req_seen;
      wen[p] <= 1'b0;

      // Command capture on the synchronised rising edge. The links are held
      // in reset with the engine at power-up.
      if (link_reset) begin
        delay = 0;
      end else if (req_seen && !req_last && delay == 0 && !precise_now) begin
        op = cmd_op;
        tap = cmd_tap;
        coef = cmd_coef;
        if (op == 2'b10 && tap == 5'd1) begin
          delay = 17 + $urandom_range(0, 7);
        end else begin
          delay = 1 + $urandom_range(0, 5);
        end
      end else if (delay > 1) begin
        delay = delay - 1;
      end else if (delay == 1) begin
        delay = 0;
        if (!lane_dead[p]) begin
          execute(p, op, tap, coef);
          ack_link[p] <= 1'b1;
          if (op == 2'b01) begin
            snap_ack_time[p] = $realtime;
            capturing = 1'b1;
            capture_count = 0;
            capture_round = captures[p];
            captures[p]++;
            snap_ready[p] <= 1'b0;
          end
        end
      end

      if (!req_seen && ack_link[p] && delay == 0) begin
        ack_link[p] <= 1'b0;
      end

      // Snapshot capture, one word every eight symbols
      if (capturing) begin
        if (capture_count % 8 == 7) begin
          wen[p] <= 1'b1;
          waddr[p] <= 7'(capture_count / 8);
          wdata[p] <= snaps[snap_index(capture_round, p, capture_count / 8)];
        end
        capture_count++;
        if (capture_count == 1024) begin
          capturing = 1'b0;
        end
      end
      if (!capturing && capture_count == 1024 && !wen[p] && !lane_no_ready[p]) begin
        snap_ready[p] <= 1'b1;
      end
    end
    // Acknowledge of a WRITE to tap 1 at an exact engine edge, for the race
    // between an acknowledge and the time-out
    assign precise_now = precise_edge[p] != 0 && cmd_op == 2'b10 && cmd_tap == 5'd1;

    always @(posedge clk) begin
      if (!cmd_req[p]) begin
        precise_count <= 0;
        ack_precise[p] <= 1'b0;
      end else if (precise_now) begin
        precise_count <= precise_count + 1;
        if (precise_count == precise_edge[p] - 1) begin
          execute(p, cmd_op, cmd_tap, cmd_coef);
          ack_precise[p] <= 1'b1;
        end
      end
    end
  end

  assign cmd_ack = ack_link | ack_precise;

  function automatic int snap_index(int capture, int pair, int word);
    int index;
    index = fixed_data ? 0 : (capture < ROUNDS ? capture : ROUNDS - 1);
    if (fixed_data) begin
      return pair * 128 + word;
    end
    return (index * 8 + pair) * 128 + word;
  endfunction

  // Lane command effect, checked at COMMIT against the model
  task automatic execute(input int p, input logic [1:0] op, input logic [4:0] tap, input logic [11:0] coef);
    if (op == 2'b10) begin
      if (tap >= 1 && tap <= TAPS) begin
        shadow[p][tap] = coef;
        if (tap == 1) begin
          shadow_flag[p] = 1'b1;
        end
      end else begin
        fail($sformatf("lane %0d WRITE to tap %0d", p, tap));
      end
    end else if (op == 2'b11) begin
      if (shadow_flag[p]) begin
        check_commit(p);
      end
      shadow_flag[p] = 1'b0;
    end else if (op != 2'b01) begin
      fail($sformatf("lane %0d no-operation command", p));
    end
  endtask

  task automatic check_commit(input int p);
    int index;
    int found;
    if (fixed_data) begin
      found = -1;
      for (int n = last_iteration[p] + 1; n <= last_iteration[p] + 2 && n < ITERATIONS; n++) begin
        if (found < 0 && shadow_matches(p, n, 0)) begin
          found = n;
        end
      end
      if (found < 0) begin
        fail($sformatf("lane %0d commit %0d matches no iteration after %0d", p, commits[p], last_iteration[p]));
      end else begin
        last_iteration[p] = found;
      end
    end else begin
      index = read_capture[p];
      found = -1;
      for (int start = 0; start <= (test_name == "clear" ? index : 0); start++) begin
        if (found < 0 && index < ROUNDS && shadow_matches(p, index, start)) begin
          found = start;
        end
      end
      if (found < 0 && index < ROUNDS) begin
        fail($sformatf("lane %0d commit %0d differs from the model for snapshot %0d", p, commits[p], index));
      end
      if (commits[p] < 16) begin
        commit_round[p][commits[p]] = index;
        commit_start[p][commits[p]] = found;
      end
    end
    commits[p]++;
    cleared[p] = 1'b0;
  endtask

  function automatic logic shadow_matches(int p, int index, int start);
    logic [15:0] word;
    for (int t = 1; t <= TAPS; t++) begin
      word = chain_word(start, index, p, t);
      if (shadow[p][t] != word[15:4]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Snapshot used by each pair's correlation
  logic [7:0] rd_en_last;

  always @(posedge clk_free) begin
    rd_en_last <= rd_en;
    for (int p = 0; p < 8; p++) begin
      if (rd_en[p] && !rd_en_last[p]) begin
        read_capture[p] = captures[p] - 1;
      end
    end
  end

  // Configuration hold register
  logic cfg_meta;
  logic cfg_seen;

  always @(posedge hclk) begin
    cfg_meta <= cfg_req;
    cfg_seen <= cfg_meta;
    if (cfg_seen && !cfg_ack) begin
      cfg_data <= {settings[0][TAPS-1:0], settings[1][4:0], settings[2][4:0], settings[3][4:0], adapt_en};
      cfg_ack <= 1'b1;
    end else if (!cfg_seen) begin
      cfg_ack <= 1'b0;
    end
  end

  // Pending clear, as the LPI controller holds it
  logic clear_request;

  always @(posedge clk_free) begin
    if (clear_done) begin
      clear_req <= 1'b0;
    end else if (clear_request) begin
      clear_req <= 1'b1;
    end
  end

  // Protocol monitors
  logic [7:0]  req_before;
  logic [18:0] bundle_before;
  logic [15:0] gray_before;
  logic [16:0] win_data_before;
  logic        win_ack_before;
  logic [1:0]  release_before;
  int          guard_left = 0;
  int          cycle = 0;
  int          round_start = 0;
  int          round_count = 0;
  int          longest_round = 0;
  logic [2:0]  ack_history [8];

  always @(posedge clk_free) begin
    cycle++;
    req_before <= cmd_req;
    bundle_before <= {cmd_op, cmd_tap, cmd_coef};
    gray_before <= rounds_gray;
    win_data_before <= win_data;
    win_ack_before <= win_ack;
    release_before <= release_ack;
    for (int p = 0; p < 8; p++) begin
      ack_history[p] <= {ack_history[p][1:0], cmd_ack[p]};
    end

    if (!rst) begin
      if ($countones(cmd_req) > 1) begin
        fail("two requests at once");
      end
      if ($countones(rd_en) > 1) begin
        fail("two SRAMs read at once");
      end
      if (|req_before && {cmd_op, cmd_tap, cmd_coef} != bundle_before) begin
        fail("bundle changed during a request");
      end
      for (int p = 0; p < 8; p++) begin
        if (cmd_req[p] && !req_before[p] && cmd_ack[p]) begin
          fail($sformatf("request to lane %0d before its acknowledge fell", p));
        end
        if (cmd_req[p] && release_ack[p / 4]) begin
          fail($sformatf("request to lane %0d of a released port", p));
        end
        if (!cmd_req[p] && req_before[p] && ack_history[p] == 3'b000 && !cmd_ack[p]) begin
          guard_left = 8;
        end
      end
      if (guard_left > 0) begin
        if ((release_ack & ~release_before) != 0) begin
          fail("release acknowledged inside the guard time");
        end
        if (clear_done) begin
          fail("clear done inside the guard time");
        end
        if ((cmd_req & ~req_before) != 0) begin
          fail("request raised inside the guard time");
        end
        if ({cmd_op, cmd_tap, cmd_coef} != bundle_before && guard_left < 8) begin
          fail("bundle changed inside the guard time");
        end
        guard_left--;
      end
      if (win_ack && win_ack_before && win_data != win_data_before) begin
        fail("window data changed while acknowledged");
      end
      if (rounds_gray != gray_before) begin
        if ($countones(rounds_gray ^ gray_before) != 1) begin
          fail("rounds_gray changed in more than one bit");
        end
        if (round_count > 0 && cycle - round_start > longest_round) begin
          longest_round = cycle - round_start;
        end
        round_start = cycle;
        round_count++;
      end
    end
  end

  // Swap timing
  // The proof of the store's valid bits takes it that no swap falls in the
  // cycle of an update's done, since the next pair's correlation is longer
  // than an update. A swap then would hand the starting transfer a new pair.
  int swaps = 0;

  always @(posedge clk) begin
    if (!rst && dut.pair_swap) begin
      swaps++;
      if (dut.update_done) begin
        fail($sformatf("pair %0d swapped in the cycle of pair %0d's update done", dut.pair, dut.update_pair));
      end
    end
  end

  // Slot length, from one pair's first read to the next pair's
  int slot_start = 0;
  int longest_slot = 0;
  int slots = 0;

  always @(posedge clk_free) begin
    if (!rst && rd_en != 0 && rd_en_last == 0) begin
      if (slots > 0 && cycle - slot_start > longest_slot && cycle - slot_start < 2 * 64 * TAPS) begin
        longest_slot = cycle - slot_start;
      end
      slot_start = cycle;
      slots++;
    end
  end

  // Stimulus is applied at the falling edge, away from both clocks' sampling.
  logic       rst_drive;
  logic       adapt_drive;
  logic [1:0] release_drive;
  logic       clear_drive;
  logic       win_req_drive;
  logic       win_seq_drive;
  logic [2:0] win_pair_drive;
  logic [4:0] win_tap_drive;

  always @(negedge clk_free) begin
    rst <= rst_drive;
    adapt_en <= adapt_drive;
    release_req <= release_drive;
    clear_request <= clear_drive;
    win_req <= win_req_drive;
    win_seq <= win_seq_drive;
    win_pair <= win_pair_drive;
    win_tap <= win_tap_drive;
  end

  // Stimulus tasks
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_free);
  endtask

  task automatic engine_reset(input int length);
    @(posedge clk_free);
    rst_drive = 1'b1;
    wait_cycles(length);
    rst_drive = 1'b0;
  endtask

  task automatic store_clear(output int cycles_to_valid, output int cycles_to_done);
    int start;
    @(posedge clk_free);
    clear_drive = 1'b1;
    @(posedge clk_free);
    clear_drive = 1'b0;
    start = cycle;
    cycles_to_valid = -1;
    cycles_to_done = -1;
    while ((cycles_to_done < 0 || cycles_to_valid < 0) && cycle - start < 200) begin
      @(posedge clk_free);
      if (cycles_to_valid < 0 && valid == 8'h00) begin
        cycles_to_valid = cycle - start;
      end
      if (cycles_to_done < 0 && clear_done) begin
        cycles_to_done = cycle - start;
        for (int p = 0; p < 8; p++) begin
          cleared[p] = 1'b1;
        end
      end
    end
  endtask

  task automatic window_read(input int pair, input int tap, output logic [16:0] data, output logic answered);
    int start;
    @(posedge clk_free);
    win_pair_drive = 3'(pair);
    win_tap_drive = 5'(tap);
    win_seq_drive = ~win_seq_drive;
    @(posedge clk_free);
    win_req_drive = 1'b1;
    start = cycle;
    answered = 1'b0;
    while (!answered && cycle - start < 200) begin
      @(posedge clk_free);
      if (win_ack && win_ack_seq == win_seq_drive) begin
        answered = 1'b1;
        data = win_data;
      end
    end
    win_req_drive = 1'b0;
    while (win_ack && cycle - start < 400) begin
      @(posedge clk_free);
    end
  endtask

  task automatic wait_rounds(input int count, input int limit);
    int target;
    int start;
    target = round_count + count;
    start = cycle;
    while (round_count < target && cycle - start < limit) begin
      @(posedge clk_free);
    end
    if (round_count < target) begin
      fail($sformatf("%0d rounds did not complete in %0d cycles", count, limit));
    end
  endtask

  task automatic wait_idle(input int limit);
    int start;
    wait_cycles(4);
    start = cycle;
    while ((busy || gate_en) && cycle - start < limit) begin
      @(posedge clk_free);
    end
    if (busy || gate_en) begin
      fail("engine did not go idle");
    end
  endtask

  // Every word of the store, against the model words of the last commit
  task automatic check_store(input string when);
    logic [16:0] data;
    logic        answered;
    logic [15:0] expected;
    for (int p = 0; p < 8; p++) begin
      for (int t = 0; t < 32; t++) begin
        window_read(p, t, data, answered);
        if (cleared[p]) begin
          expected = '0;
        end else if (t >= TAPS) begin
          expected = '0;
        end else if (fixed_data) begin
          expected = chain_word(0, last_iteration[p], p, t + 1);
        end else begin
          expected = chain_word(commit_start[p][commits[p] - 1], commit_round[p][commits[p] - 1], p, t + 1);
        end
        if (!answered) begin
          fail($sformatf("%s: window read of pair %0d tap %0d not answered", when, p, t + 1));
        end else if (data != {!cleared[p], expected}) begin
          fail($sformatf("%s: pair %0d tap %0d reads %05h, model %04h", when, p, t + 1, data, expected));
        end
      end
    end
  endtask

  // Window reads during traffic: the old or the new word of the tap
  logic window_traffic = 1'b0;

  initial begin
    logic [16:0] data;
    logic        answered;
    int          pair;
    int          tap;
    int          commits_before;
    int          commits_after;
    logic        ok;
    logic [15:0] word;
    wait (window_traffic);
    while (window_traffic) begin
      wait_cycles($urandom_range(20, 300));
      pair = $urandom_range(0, 7);
      tap = $urandom_range(1, TAPS);
      commits_before = commits[pair];
      window_read(pair, tap - 1, data, answered);
      commits_after = commits[pair];
      ok = 1'b0;
      if (!answered) begin
        fail("window read not answered during traffic");
      end
      if (!data[16] && data[15:0] == 16'h0000) begin
        ok = commits_before == 0;
      end
      for (int c = commits_before - 1; c <= commits_after && c < ROUNDS; c++) begin
        if (c >= 0) begin
          word = chain_word(0, c, pair, tap);
          if (data == {1'b1, word}) begin
            ok = 1'b1;
          end
        end
      end
      if (answered && !ok) begin
        fail($sformatf("window pair %0d tap %0d reads %05h between commits %0d and %0d", pair, tap, data, commits_before, commits_after));
      end
    end
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Tests
  initial begin
    int          valid_cycles;
    int          done_cycles;
    int          ack_cycles;
    int          start;
    logic [7:0]  toggles;
    logic [16:0] data;
    logic        answered;
    string       base;

    rst_drive = 1'b1;
    adapt_drive = 1'b0;
    release_drive = '0;
    clear_drive = 1'b0;
    win_req_drive = 1'b0;
    win_seq_drive = 1'b0;
    win_pair_drive = '0;
    win_tap_drive = '0;
    rst = 1'b1;
    gate_en = 1'b1;
    gate_open = 1'b1;
    adapt_en = 1'b0;
    release_req = '0;
    clear_req = 1'b0;
    clear_request = 1'b0;
    cfg_ack = 1'b0;
    win_req = 1'b0;
    win_seq = 1'b0;
    win_pair = '0;
    win_tap = '0;
    lane_dead = '0;
    lane_no_ready = '0;
    for (int p = 0; p < 8; p++) begin
      precise_edge[p] = 0;
      cleared[p] = 1'b0;
    end
    for (int p = 0; p < 8; p++) begin
      captures[p] = 0;
      commits[p] = 0;
      last_iteration[p] = -1;
      read_capture[p] = 0;
      shadow_flag[p] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    fixed_data = test_name == "timeout" || test_name == "release" || test_name == "reset" || test_name == "race";
    base = fixed_data ? "fixed" : (test_name == "config" ? "config" : "basic");
    $readmemh({"cases/", base, "_snap.hex"}, snaps);
    $readmemh({"cases/", base, "_chain.hex"}, chain);
    $readmemh({"cases/", base, "_cfg.hex"}, settings);
    $display("test %s, data %s", test_name, base);

    // Power-up: engine reset with a pending clear
    wait_cycles(12);
    rst_drive = 1'b0;
    link_reset = 1'b0;
    store_clear(valid_cycles, done_cycles);
    if (done_cycles < 0 || valid != 8'h00) begin
      fail("power-up clear did not finish");
    end

    if (test_name == "basic" || test_name == "config") begin
      adapt_drive = 1'b1;
      window_traffic = 1'b1;
      // Disable during the last slot, so that the engine stops after b3.
      start = cycle;
      while (commits[6] < ROUNDS && cycle - start < ROUNDS * ROUND_LIMIT + 4000) begin
        @(posedge clk_free);
      end
      adapt_drive = 1'b0;
      window_traffic = 1'b0;
      wait_idle(6000);
      for (int p = 0; p < 8; p++) begin
        if (commits[p] != ROUNDS) begin
          fail($sformatf("lane %0d has %0d commits", p, commits[p]));
        end
      end
      if (skip_toggle != 8'h00) begin
        fail("a pair was skipped");
      end
      if (valid != 8'hff) begin
        fail("valid bits not all set");
      end
      check_store("after training");
      // A tap disabled at the next capture reads 0 at once, in pairs not yet
      // updated with it.
      settings[0][0] = 1'b0;
      adapt_drive = 1'b1;
      while (!cfg_ack) begin
        @(posedge clk_free);
      end
      wait_cycles(8);
      adapt_drive = 1'b0;
      window_read(5, 0, data, answered);
      if (!answered || data != 17'h10000) begin
        fail($sformatf("tap 1 of pair b1 reads %05h after it was disabled", data));
      end
      window_read(5, 1, data, answered);
      if (!answered || data != {1'b1, chain_word(0, ROUNDS - 1, 5, 2)}) begin
        fail($sformatf("tap 2 of pair b1 reads %05h after tap 1 was disabled", data));
      end
      wait_idle(8000);
      $display("FIGURE slot_cycles %0d", longest_slot);
      $display("FIGURE round_cycles %0d", longest_round);
      if (longest_round > ROUND_LIMIT || longest_slot > SLOT_LIMIT) begin
        fail("round or slot too long");
      end

    end else if (test_name == "timeout") begin
      lane_dead[6] = 1'b1;
      lane_no_ready[3] = 1'b1;
      adapt_drive = 1'b1;
      wait_rounds(5, 6 * ROUND_LIMIT);
      toggles = skip_toggle;
      start = cycle;
      while (skip_toggle[3] == toggles[3] && cycle - start < 2 * ROUND_LIMIT) begin
        @(posedge clk_free);
      end
      ack_cycles = int'(($realtime - snap_ack_time[3]) / 2.5);
      $display("FIGURE snapshot_wait_cycles %0d", ack_cycles);
      if (ack_cycles < 2048 || ack_cycles > 2048 + 8) begin
        fail("snapshot wait not ended 2,048 cycles after the acknowledge");
      end
      wait_rounds(1, 2 * ROUND_LIMIT);
      toggles = skip_toggle;
      wait_rounds(2, 3 * ROUND_LIMIT);
      adapt_drive = 1'b0;
      wait_idle(8000);
      if (skip_toggle != toggles) begin
        fail($sformatf("skip toggles %02h, expected pairs a3 and b2 once a round", skip_toggle));
      end
      if ((skip_toggle & 8'hb7) != 8'h00) begin
        fail($sformatf("skip toggles %02h, a pair other than a3 or b2 skipped", skip_toggle));
      end
      for (int p = 0; p < 8; p++) begin
        if (p != 3 && p != 6 && last_iteration[p] != commits[p] - 1) begin
          fail($sformatf("lane %0d: %0d commits, iteration %0d", p, commits[p], last_iteration[p]));
        end
      end
      if (commits[3] != 0 || commits[6] != 0) begin
        fail("a skipped lane committed");
      end
      $display("FIGURE round_cycles %0d", longest_round);
      if (longest_round > ROUND_LIMIT) begin
        fail("round too long with a dead lane");
      end

    end else if (test_name == "race") begin
      adapt_drive = 1'b1;
      wait_rounds(1, 2 * ROUND_LIMIT);
      // The acknowledge is seen in the cycle in which the time-out expires.
      precise_edge[2] = 61;
      toggles = skip_toggle;
      start = cycle;
      while (skip_toggle[2] == toggles[2] && cycle - start < 2 * ROUND_LIMIT) begin
        @(posedge clk_free);
      end
      if (skip_toggle[2] == toggles[2] || commits[2] != 1) begin
        fail("time-out did not win over the acknowledge");
      end
      // One cycle earlier the acknowledge wins.
      precise_edge[2] = 60;
      toggles = skip_toggle;
      wait_rounds(2, 3 * ROUND_LIMIT);
      adapt_drive = 1'b0;
      wait_idle(8000);
      if (skip_toggle != toggles || commits[2] != 2) begin
        fail($sformatf("acknowledge one cycle early: %0d commits, toggles %02h", commits[2], skip_toggle));
      end
      check_store("after the race");

    end else if (test_name == "release") begin
      adapt_drive = 1'b1;
      wait_rounds(1, 2 * ROUND_LIMIT);
      // Release port A while a WRITE to tap 1 of lane a1 waits for its acknowledge
      start = cycle;
      while (!(cmd_req[1] && !req_before[1] && cmd_op == 2'b10 && cmd_tap == 5'd1) && cycle - start < 2 * ROUND_LIMIT) begin
        @(posedge clk_free);
      end
      toggles = skip_toggle;
      release_drive[0] = 1'b1;
      start = cycle;
      while (!release_ack[0] && cycle - start < 200) begin
        @(posedge clk_free);
      end
      ack_cycles = cycle - start;
      $display("FIGURE release_ack_cycles %0d", ack_cycles);
      if (!release_ack[0] || ack_cycles > 64 + 8 + 8) begin
        fail("release not acknowledged in time");
      end
      wait_cycles(3000);
      if (skip_toggle[1] == toggles[1]) begin
        fail("pair a1 not skipped on release");
      end
      release_drive[0] = 1'b0;
      wait_cycles(4);
      if (release_ack[0]) begin
        fail("release_ack stays up after the request fell");
      end
      wait_rounds(3, 4 * ROUND_LIMIT);
      adapt_drive = 1'b0;
      wait_idle(8000);
      for (int p = 0; p < 8; p++) begin
        if (commits[p] < 3) begin
          fail($sformatf("lane %0d has %0d commits after the release", p, commits[p]));
        end
      end
      // Release both ports: no round is due, so the engine must stop.
      adapt_drive = 1'b1;
      release_drive = 2'b11;
      wait_idle(2000);
      if (release_ack != 2'b11) begin
        fail("both ports not acknowledged");
      end
      release_drive = 2'b00;
      adapt_drive = 1'b0;
      wait_cycles(10);
      wait_idle(8000);
      check_store("after the release");

    end else if (test_name == "clear") begin
      adapt_drive = 1'b1;
      wait_rounds(1, 2 * ROUND_LIMIT);
      // Clear while pair a2 is being updated during a3's reads
      while (!(rd_en[3] && !rd_en_last[3])) begin
        @(posedge clk_free);
      end
      wait_cycles(300);
      store_clear(valid_cycles, done_cycles);
      $display("FIGURE clear_valid_cycles %0d", valid_cycles);
      $display("FIGURE clear_done_cycles %0d", done_cycles);
      if (valid_cycles < 0 || valid_cycles > 16 || done_cycles < 0 || done_cycles > 16) begin
        fail("clear too slow");
      end
      window_read(2, 0, data, answered);
      if (!answered || data != 17'h0) begin
        fail("cleared pair does not read zero");
      end
      // Clear again while a WRITE to tap 1 of pair b1 waits for its acknowledge
      start = cycle;
      while (!(commits[5] == 2 && cmd_req[5] && !req_before[5] && cmd_op == 2'b10 && cmd_tap == 5'd1) && cycle - start < 3 * ROUND_LIMIT) begin
        @(posedge clk_free);
      end
      store_clear(valid_cycles, done_cycles);
      $display("FIGURE clear_in_transfer_done_cycles %0d", done_cycles);
      if (done_cycles < 8 || done_cycles > 16) begin
        fail("clear during a transfer not done between 8 and 16 cycles");
      end
      start = cycle;
      while (commits[6] < 3 && cycle - start < 2 * ROUND_LIMIT) begin
        @(posedge clk_free);
      end
      adapt_drive = 1'b0;
      wait_idle(8000);
      if (commits[2] != 2 || commits[5] != 2) begin
        fail($sformatf("cancelled pairs a2 and b1 have %0d and %0d commits", commits[2], commits[5]));
      end
      if (skip_toggle != 8'h00) begin
        fail("clear counted as a skip");
      end
      check_store("after the clear");

    end else if (test_name == "gated") begin
      wait_idle(100);
      window_read(4, 2, data, answered);
      if (!answered || data != 17'h0) begin
        fail("window read of a gated engine");
      end
      wait_idle(100);
      store_clear(valid_cycles, done_cycles);
      if (done_cycles < 0 || done_cycles > 16) begin
        fail("clear of a gated engine");
      end
      wait_idle(100);
      // Disable in mid-round: the engine stops at the next pair boundary
      adapt_drive = 1'b1;
      while (!(rd_en[2] && !rd_en_last[2])) begin
        @(posedge clk_free);
      end
      wait_cycles(200);
      adapt_drive = 1'b0;
      wait_idle(4000);
      if (commits[0] != 1 || commits[1] != 1 || commits[2] != 1 || commits[3] != 0) begin
        fail("disable did not stop at the pair boundary");
      end
      // Resume from pair a3
      adapt_drive = 1'b1;
      while (!(|rd_en)) begin
        @(posedge clk_free);
      end
      if (!rd_en[3]) begin
        fail("engine did not resume at pair a3");
      end
      wait_rounds(1, 2 * ROUND_LIMIT);
      adapt_drive = 1'b0;
      wait_idle(8000);

    end else if (test_name == "reset") begin
      adapt_drive = 1'b1;
      wait_rounds(2, 3 * ROUND_LIMIT);
      // Engine reset between transfers: the store must keep its words.
      while (!(rd_en[5] && !rd_en_last[5])) begin
        @(posedge clk_free);
      end
      wait_cycles(1450);
      engine_reset(8);
      adapt_drive = 1'b0;
      wait_cycles(20);
      wait_idle(8000);
      check_store("after the engine reset");
      adapt_drive = 1'b1;
      wait_rounds(2, 3 * ROUND_LIMIT);
      adapt_drive = 1'b0;
      wait_idle(8000);
      check_store("after training resumed");

    end else begin
      fail({"unknown test ", test_name});
    end

    $display("FIGURE swaps %0d", swaps);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
