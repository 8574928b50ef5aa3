`timescale 1ns/1ps

// Lane testbench, checked against vectors from the reference model
module npd_lane_tb;

  // Keep equal to the default of npd_lane
  localparam int TAPS = 28;

  localparam int DEPTH = 1 << 16;
  localparam int HEADER = 16;
  localparam logic [47:0] MAGIC = 48'h4E50_445F_4C4E;
  localparam logic [7:0] FORMAT = 8'd2;
  localparam int DONE_LIMIT = 24;
  localparam int WORDS = 128;
  localparam int RECORD = 1 + WORDS + 16;
  localparam int REPORT_LIMIT = 20;
  localparam int LAG_LIMIT = 8;

  // A capture must be complete this many cycles after its last sample is
  // formed. The specification gives no latency for the writer, so this bound
  // is the bench's own and is loose on purpose.
  localparam int WRITE_SLACK = 64;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_SNAPSHOT = 2'b01;

  // FIXED commands are presented in their own cycle. ASAP commands are queued
  // and presented one cycle after the previous cmd_done, which the model
  // allows because their timing changes no output. IGNORED strobes are
  // presented only while the lane must ignore them.
  localparam logic [1:0] MODE_FIXED = 2'd0;
  localparam logic [1:0] MODE_ASAP = 2'd1;
  localparam logic [1:0] MODE_IGNORED = 2'd2;

  typedef struct packed {
    logic [14:0] unused;
    logic        flush;
    logic [9:0]  soft_value;
    logic [3:0]  decision;
    logic        checked;
    logic [1:0]  mode;
    logic [11:0] coef;
    logic [4:0]  tap;
    logic [1:0]  op;
    logic        command;
    logic        rst;
    logic [9:0]  sample;
  } cycle_word_t;

  typedef struct packed {
    logic [5:0]  unused;
    logic [23:0] cut_cycle;
    logic [1:0]  cut;
    logic [7:0]  whole_words;
    logic [23:0] start;
  } capture_info_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [9:0]  sample = '0;
  logic        flush = 1'b0;
  logic [3:0]  decision;
  logic [9:0]  soft_sample;
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_op = '0;
  logic [4:0]  cmd_tap = '0;
  logic [11:0] cmd_coef = '0;
  logic        cmd_done;
  logic        snap_ready;
  logic        snap_wen;
  logic [6:0]  snap_waddr;
  logic [63:0] snap_wdata;
  logic [7:0]  scan_out;

  npd_lane dut (
    .clk         (clk),
    .rst         (rst),
    .sample      (sample),
    .flush       (flush),
    .decision    (decision),
    .soft_sample (soft_sample),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_tap     (cmd_tap),
    .cmd_coef    (cmd_coef),
    .cmd_done    (cmd_done),
    .snap_ready  (snap_ready),
    .snap_wen    (snap_wen),
    .snap_waddr  (snap_waddr),
    .snap_wdata  (snap_wdata),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  logic [63:0] vectors [DEPTH];
  logic [3:0]  seen_decision [DEPTH];
  logic [9:0]  seen_soft [DEPTH];

  real   period_ns = 1.25;
  string test_name;
  int    cycles = 0;
  int    captures = 0;
  int    errors = 0;
  int    flushed = 0;

  // Command state
  cycle_word_t pending [$];
  logic        outstanding = 1'b0;
  int          issued_at = 0;
  logic [1:0]  issued_op = OP_NONE;
  logic        done_now = 1'b0;
  int          accepted = 0;
  int          answered = 0;
  int          strobes_busy = 0;
  int          strobes_reset = 0;
  int          strobes_skipped = 0;
  int          strobes_planned = 0;

  // Snapshot state
  int          capture_index = -1;
  logic        capture_open = 1'b0;
  int          capture_start = 0;
  int          next_word = 0;
  logic        old_open = 1'b0;
  int          old_index = 0;
  int          old_next = 0;
  int          old_limit = 0;
  logic        ready_expected = 1'b0;
  logic        ready_next = 1'b0;
  int          writes = 0;
  int          captures_done = 0;

  logic        armed = 1'b0;
  logic        rst_before = 1'b1;
  logic [6:0]  held_waddr = '0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s", message);
    end
  endfunction

  function automatic cycle_word_t cycle_word(input int cycle);
    return cycle_word_t'(vectors[HEADER + cycle]);
  endfunction

  function automatic int record_base(input int index);
    return HEADER + cycles + index * RECORD;
  endfunction

  function automatic capture_info_t capture_info(input int index);
    return capture_info_t'(vectors[record_base(index)]);
  endfunction

  function automatic logic [63:0] model_word(input int index, input int word);
    return vectors[record_base(index) + 1 + word];
  endfunction

  // Bytes whose samples the model leaves undefined (after a reset) are masked
  function automatic logic [63:0] byte_mask(input int index, input int word);
    logic [63:0] group;
    logic [7:0]  bits;
    logic [63:0] mask;
    group = vectors[record_base(index) + 1 + WORDS + word / 8];
    bits = group[8 * (word % 8) +: 8];
    for (int b = 0; b < 8; b++) begin
      mask[8 * b +: 8] = {8{bits[b]}};
    end
    return mask;
  endfunction

  function automatic logic word_matches(input int index, input int word, input logic [63:0] data);
    return ((model_word(index, word) ^ data) & byte_mask(index, word)) == '0;
  endfunction

  // Clock and watchdog
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    real limit_ns;
    limit_ns = 1.25;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * (DEPTH + 1000));
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Checks of the outputs on the pins in this cycle
  task automatic observe(input int cycle);
    cycle_word_t expected;
    int          latency;

    seen_decision[cycle] = decision;
    seen_soft[cycle] = soft_sample;
    done_now = 1'b0;
    ready_next = ready_expected;

    if (cycle >= 3) begin
      expected = cycle_word(cycle - 3);
      if (expected.checked && (decision !== expected.decision || soft_sample !== expected.soft_value)) begin
        fail($sformatf("cycle %0d: decision %0d soft %0d, model %0d soft %0d (sample of cycle %0d)",
                       cycle, decision, $signed(soft_sample), expected.decision,
                       $signed(expected.soft_value), cycle - 3));
      end
    end

    // A reset in the previous cycle has acted on every register
    if (rst_before) begin
      armed = 1'b1;
      outstanding = 1'b0;
      capture_open = 1'b0;
      old_open = 1'b0;
      ready_next = 1'b0;
      if (cmd_done !== 1'b0 || snap_wen !== 1'b0 || snap_ready !== 1'b0 || snap_waddr !== 7'd0) begin
        fail($sformatf("cycle %0d: cmd_done %b snap_wen %b snap_ready %b snap_waddr %0d during rst",
                       cycle, cmd_done, snap_wen, snap_ready, snap_waddr));
      end
      held_waddr = '0;
      return;
    end
    if (!armed) begin
      return;
    end

    // Command answers
    if (cmd_done === 1'b1) begin
      if (!outstanding) begin
        fail($sformatf("cycle %0d: cmd_done with no command in progress", cycle));
      end else begin
        latency = cycle - issued_at;
        if (issued_op == OP_NONE && latency != 1) begin
          fail($sformatf("cycle %0d: no operation answered after %0d cycles", cycle, latency));
        end
        answered++;
        outstanding = 1'b0;
        done_now = 1'b1;
      end
    end else if (cmd_done !== 1'b0) begin
      fail($sformatf("cycle %0d: cmd_done is %b", cycle, cmd_done));
    end
    if (outstanding && cycle - issued_at >= DONE_LIMIT) begin
      fail($sformatf("cycle %0d: no cmd_done for the command of cycle %0d", cycle, issued_at));
      outstanding = 1'b0;
    end

    // Snapshot writes
    // After a restart the old capture may still finish a word it had
    // complete, until the first word of the new capture is written. A
    // SNAPSHOT is answered once its first sample is taken, so by word 0.
    if (snap_wen === 1'b1) begin
      writes++;
      if (old_open && snap_waddr == old_next[6:0] && old_next < old_limit
          && word_matches(old_index, old_next, snap_wdata)) begin
        old_next++;
      end else if (capture_open) begin
        old_open = 1'b0;
        if (next_word == 0 && outstanding && issued_op == OP_SNAPSHOT) begin
          fail($sformatf("cycle %0d: word 0 written before the SNAPSHOT of cycle %0d was answered",
                         cycle, issued_at));
        end
        if (snap_waddr != next_word[6:0]) begin
          fail($sformatf("cycle %0d: snapshot %0d wrote word %0d, expected word %0d",
                         cycle, capture_index, snap_waddr, next_word));
        end else if (!word_matches(capture_index, next_word, snap_wdata)) begin
          fail($sformatf("cycle %0d: snapshot %0d word %0d is %016h, model %016h (mask %016h)",
                         cycle, capture_index, next_word, snap_wdata,
                         model_word(capture_index, next_word), byte_mask(capture_index, next_word)));
        end
        next_word++;
        if (next_word == WORDS) begin
          capture_open = 1'b0;
          captures_done++;
          ready_next = 1'b1;
        end
      end else begin
        fail($sformatf("cycle %0d: snapshot write to word %0d with no capture open", cycle, snap_waddr));
      end
    end else if (snap_wen !== 1'b0) begin
      fail($sformatf("cycle %0d: snap_wen is %b", cycle, snap_wen));
    end else if (snap_waddr !== held_waddr) begin
      fail($sformatf("cycle %0d: snap_waddr moved to %0d between writes (last written %0d)",
                     cycle, snap_waddr, held_waddr));
    end
    if (snap_wen === 1'b1) begin
      held_waddr = snap_waddr;
    end

    if (snap_ready !== ready_expected) begin
      fail($sformatf("cycle %0d: snap_ready %b, expected %b", cycle, snap_ready, ready_expected));
    end

    if (capture_open && cycle > capture_start + 1024 + WRITE_SLACK) begin
      fail($sformatf("cycle %0d: snapshot %0d has %0d of 128 words", cycle, capture_index, next_word));
      capture_open = 1'b0;
    end
  endtask

  task automatic issue(input int cycle, input cycle_word_t word);
    capture_info_t info;
    cmd_valid = 1'b1;
    cmd_op = word.op;
    cmd_tap = word.tap;
    cmd_coef = word.coef;
    outstanding = 1'b1;
    issued_at = cycle;
    issued_op = word.op;
    accepted++;
    if (word.op != OP_SNAPSHOT) begin
      return;
    end

    // A new capture, and the old one if this restarts it
    capture_index++;
    ready_next = 1'b0;
    if (capture_index >= captures) begin
      fail($sformatf("cycle %0d: more SNAPSHOT commands than captures in the vectors", cycle));
      return;
    end
    info = capture_info(capture_index);
    if (info.start != cycle[23:0]) begin
      fail($sformatf("cycle %0d: capture %0d starts at %0d in the vectors", cycle, capture_index, info.start));
    end
    if (capture_open) begin
      old_open = 1'b1;
      old_index = capture_index - 1;
      old_next = next_word;
      old_limit = int'(capture_info(old_index).whole_words);
    end
    capture_open = 1'b1;
    capture_start = cycle;
    next_word = 0;
  endtask

  // Inputs for this cycle
  task automatic drive(input int cycle);
    cycle_word_t word;
    word = cycle_word(cycle);
    sample = word.sample;
    flush = word.flush;
    rst = word.rst;
    if (word.flush) begin
      flushed++;
    end
    cmd_valid = 1'b0;
    cmd_op = word.op;
    cmd_tap = word.tap;
    cmd_coef = word.coef;

    if (word.rst) begin
      if (pending.size() != 0) begin
        fail($sformatf("cycle %0d: rst with %0d commands still queued", cycle, pending.size()));
        pending.delete();
      end
      if (word.command) begin
        cmd_valid = 1'b1;
        strobes_reset++;
      end
      ready_next = 1'b0;
    end else if (word.command) begin
      case (word.mode)
        MODE_FIXED: begin
          if (outstanding || done_now || pending.size() != 0) begin
            fail($sformatf("cycle %0d: command presented while the lane is busy", cycle));
          end
          issue(cycle, word);
        end
        MODE_ASAP: begin
          pending.push_back(word);
        end
        MODE_IGNORED: begin
          strobes_planned++;
          if (outstanding) begin
            cmd_valid = 1'b1;
            strobes_busy++;
          end else begin
            strobes_skipped++;
          end
        end
        default: begin
          fail($sformatf("cycle %0d: unknown command mode %0d in the vectors", cycle, word.mode));
        end
      endcase
    end

    if (!cmd_valid && !word.rst && !outstanding && !done_now && pending.size() != 0) begin
      issue(cycle, pending.pop_front());
    end

    rst_before = word.rst;
    ready_expected = ready_next;
  endtask

  // Decision latency and symbols per clock over the measurement window
  task automatic figures(input int first, input int last);
    cycle_word_t expected;
    int          mismatches [LAG_LIMIT + 1];
    int          compared [LAG_LIMIT + 1];
    int          lag;
    int          best;

    for (int candidate = 1; candidate <= LAG_LIMIT; candidate++) begin
      mismatches[candidate] = 0;
      compared[candidate] = 0;
      for (int pins = first; pins < last; pins++) begin
        if (pins >= candidate) begin
          expected = cycle_word(pins - candidate);
          if (expected.checked) begin
            compared[candidate]++;
            if (seen_decision[pins] !== expected.decision || seen_soft[pins] !== expected.soft_value) begin
              mismatches[candidate]++;
            end
          end
        end
      end
    end

    lag = 0;
    best = 1;
    for (int candidate = 1; candidate <= LAG_LIMIT; candidate++) begin
      if (mismatches[candidate] < mismatches[best]) begin
        best = candidate;
      end
      if (lag == 0 && compared[candidate] > 0 && mismatches[candidate] == 0) begin
        lag = candidate;
      end
    end
    if (lag == 0) begin
      fail($sformatf("no latency matches the model, fewest mismatches (%0d) at %0d cycles",
                     mismatches[best], best));
      lag = best;
    end

    $display("FIGURE decision_latency_cycles %0d", lag);
    $display("FIGURE symbols_per_clock %0.3f",
             real'(compared[lag] - mismatches[lag]) / real'(last - first));
    if (lag != 3) begin
      fail($sformatf("decision latency is %0d cycles instead of 3", lag));
    end
  endtask

  // Largest soft error |soft - L(decision)| on the pins
  function automatic int peak_error(input int first, input int last);
    logic [9:0] difference;
    int         value;
    int         peak;
    peak = 0;
    for (int pins = first; pins < last; pins++) begin
      difference = seen_soft[pins] - 10'(64 * seen_decision[pins] - 480);
      value = int'($signed(difference));
      if (value < 0) begin
        value = -value;
      end
      if (value > peak) begin
        peak = value;
      end
    end
    return peak;
  endfunction

  task automatic residual(input logic [63:0] uncorrected, input logic [63:0] corrected,
                          input logic [63:0] limits);
    int peak_before;
    int peak_after;
    peak_before = peak_error(int'(uncorrected[23:0]), int'(uncorrected[47:24]));
    peak_after = peak_error(int'(corrected[23:0]), int'(corrected[47:24]));
    $display("note: largest soft error %0d before the commit, %0d after", peak_before, peak_after);
    if (peak_before < int'(limits[15:0])) begin
      fail($sformatf("soft error before the commit is %0d, the tone should show at least %0d",
                     peak_before, limits[15:0]));
    end
    if (peak_after > int'(limits[31:16])) begin
      fail($sformatf("soft error after the commit is %0d, above %0d", peak_after, limits[31:16]));
    end
  endtask

  function automatic logic load_vectors();
    string       path;
    logic [63:0] header;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test= given");
      return 1'b0;
    end
    path = $sformatf("tests/cases/lane_%0s.hex", test_name);
    $readmemh(path, vectors);
    header = vectors[0];
    if (header[63:16] !== MAGIC || header[15:8] !== FORMAT) begin
      fail($sformatf("%s is not a lane vector file of format %0d", path, FORMAT));
      return 1'b0;
    end
    if (header[7:0] != TAPS[7:0]) begin
      fail($sformatf("%s was generated for TAPS = %0d, the lane has %0d", path, header[7:0], TAPS));
      return 1'b0;
    end
    cycles = int'(vectors[1]);
    captures = int'(vectors[2]);
    if (cycles < 1 || record_base(captures) > DEPTH) begin
      fail($sformatf("%s holds %0d cycles and %0d captures", path, cycles, captures));
      return 1'b0;
    end
    $display("note: %s, %0d cycles, %0d captures, period %0.3f ns", test_name, cycles, captures, period_ns);
    return 1'b1;
  endfunction

  task automatic run_vectors();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observe(cycle);
      drive(cycle);
    end
    @(negedge clk);

    // End of the run
    if (outstanding) begin
      fail($sformatf("the command of cycle %0d was never answered", issued_at));
    end
    if (pending.size() != 0) begin
      fail($sformatf("%0d queued commands were never presented", pending.size()));
    end
    if (capture_index + 1 != captures) begin
      fail($sformatf("%0d SNAPSHOT commands for %0d captures in the vectors", capture_index + 1, captures));
    end
    if (capture_open) begin
      fail($sformatf("snapshot %0d ended the run with %0d of 128 words", capture_index, next_word));
    end
    if (strobes_planned > 0 && strobes_busy == 0) begin
      fail("no strobe could be presented while a command was in progress");
    end
    $display("note: %0d commands, %0d answered, %0d snapshot writes, %0d captures complete, %0d cycles of flush",
             accepted, answered, writes, captures_done, flushed);
    $display("note: strobes ignored %0d while busy and %0d during rst, %0d not presented (lane already idle)",
             strobes_busy, strobes_reset, strobes_skipped);

    if (vectors[4] > vectors[3]) begin
      figures(int'(vectors[3]), int'(vectors[4]));
    end
    if (vectors[7][32]) begin
      residual(vectors[5], vectors[6], vectors[7]);
    end
  endtask

  initial begin
    if (load_vectors()) begin
      run_vectors();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("note: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
