// Unit bench of the status crossing into the register file at an engine
// reset: the skip toggles and the Gray-coded round count of a behavioural
// engine on clk_adp reach npd_regs on hclk through wires of their own, each
// bit with its own delay of 0 to 1,250 ps (the constraints' bound on the
// crossing), so that bits that change on one clk_adp edge are taken at
// different hclk edges. clk_adp drifts against hclk, so the trials sweep the
// phase between the two clocks.
//
// Each trial loads a random count and random toggles, clears SKIP by writing
// ones to STATUS, counts a few rounds, asserts the engine's reset flag for 8
// to 14 clk_adp cycles with the engine's clear on the edge after the flag
// rises (its earliest), and counts again after it, in half of the trials
// with a skip on the second edge after the flag falls (its earliest). The
// bench checks in every hclk cycle that ROUNDS holds a count that the engine
// held in the trial, and at the end of the trial that SKIP shows exactly the
// skip made after the clear.

`timescale 1ns/1ps

module npd_status_cross_tb;

  localparam int TAPS = 28;
  localparam int TRIALS = 600;
  localparam logic [11:2] ADDR_STATUS = 10'h004;

  logic hclk = 1'b0;
  logic clk_adp = 1'b0;

  always #2.5 hclk = ~hclk;

  initial begin
    #0.3;
    forever #1.2503 clk_adp = ~clk_adp;
  end

  logic             rst = 1'b1;
  logic [11:2]      reg_addr = '0;
  logic             reg_write = 1'b0;
  logic [31:0]      reg_wdata = '0;
  logic [31:0]      reg_rdata;
  logic             window_done;
  logic             window_error;
  logic             cfg_ack;
  logic [TAPS+15:0] cfg_data;
  logic             win_req;
  logic             win_seq;
  logic [2:0]       win_pair;
  logic [4:0]       win_tap;
  logic             adapt_en;
  logic             clear_req;

  // Engine model, registers on clk_adp
  logic        flag = 1'b1;
  logic [7:0]  toggle = 8'd0;
  logic [15:0] count = 16'd0;
  logic [15:0] gray;

  assign gray = count ^ (count >> 1);

  // The crossing's wires, one delay per bit
  real         flag_delay = 0.0;
  real         toggle_delay [8];
  real         gray_delay [16];
  logic        flag_in = 1'b1;
  logic [7:0]  toggle_in = 8'd0;
  logic [15:0] gray_in = 16'd0;

  always @(flag) begin
    automatic logic v = flag;
    flag_in <= #(flag_delay) v;
  end

  for (genvar i = 0; i < 8; i++) begin : g_toggle
    always @(toggle[i]) begin
      automatic logic v = toggle[i];
      toggle_in[i] <= #(toggle_delay[i]) v;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_gray
    always @(gray[i]) begin
      automatic logic v = gray[i];
      gray_in[i] <= #(gray_delay[i]) v;
    end
  end

  npd_regs #(.TAPS(TAPS)) u_regs (
    .clk          (hclk),
    .rst          (rst),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .window_start (1'b0),
    .window_done  (window_done),
    .window_error (window_error),
    .cfg_req      (1'b0),
    .cfg_ack      (cfg_ack),
    .cfg_data     (cfg_data),
    .win_req      (win_req),
    .win_seq      (win_seq),
    .win_pair     (win_pair),
    .win_tap      (win_tap),
    .win_ack      (1'b0),
    .win_ack_seq  (1'b0),
    .win_data     (17'd0),
    .engine_rst   (flag_in),
    .valid        (8'd0),
    .skip_toggle  (toggle_in),
    .rounds_gray  (gray_in),
    .release_ack  (2'b00),
    .adapt_en     (adapt_en),
    .clear_req    (clear_req),
    .clear_ack    (1'b0)
  );

  int errors = 0;

  task automatic fail(input string what);
    $display("ERROR %0t: %s", $time, what);
    errors++;
  endtask

  // Counts the engine held in the trial
  bit checking = 1'b0;
  bit held [int];
  int mixes_seen = 0;
  int trial_mix = 0;

  function automatic logic [15:0] from_gray(input logic [15:0] g);
    logic [15:0] b;
    for (int i = 0; i < 16; i++) begin
      b[i] = ^(g >> i);
    end
    return b;
  endfunction

  // ROUNDS is the register that the read of ROUNDS returns
  always @(posedge hclk) begin
    #0.1;
    if (checking) begin
      if (!held.exists(int'(u_regs.rounds))) begin
        fail($sformatf("ROUNDS %0d, a count the engine never held (count %0d)", u_regs.rounds, count));
      end
      if (!held.exists(int'(from_gray(u_regs.rounds_sync)))) begin
        trial_mix = 1;
      end
    end
  end

  task automatic adp_cycles(input int n);
    repeat (n) @(posedge clk_adp);
  endtask

  task automatic round();
    logic [15:0] next;
    adp_cycles(3);
    next = count + 16'd1;
    held[int'(next)] = 1'b1;
    count <= next;
  endtask

  task automatic write_status(input logic [31:0] data);
    @(posedge hclk);
    reg_addr <= ADDR_STATUS;
    reg_write <= 1'b1;
    reg_wdata <= data;
    @(posedge hclk);
    reg_write <= 1'b0;
  endtask

  int skips_made = 0;
  int false_skips = 0;

  task automatic trial(input int n);
    int          skip_pair;
    bit          skip_late;
    logic [7:0]  skip_due;
    int          length;

    // New delays, load and settle with no checks
    checking = 1'b0;
    flag_delay = $urandom_range(0, 1250) / 1000.0;
    foreach (toggle_delay[i]) toggle_delay[i] = $urandom_range(0, 1250) / 1000.0;
    foreach (gray_delay[i]) gray_delay[i] = $urandom_range(0, 1250) / 1000.0;
    @(posedge clk_adp);
    count <= 16'($urandom);
    toggle <= 8'($urandom);
    repeat (8) @(posedge hclk);
    write_status(32'hFF);
    repeat (4) @(posedge hclk);
    if (u_regs.skip !== 8'd0) begin
      fail($sformatf("trial %0d: SKIP %02x after writing ones", n, u_regs.skip));
    end

    held.delete();
    held[int'(count)] = 1'b1;
    held[0] = 1'b1;
    trial_mix = 0;
    checking = 1'b1;
    repeat ($urandom_range(0, 3)) round();

    // The engine's reset: the flag on one edge, the clear on the next
    adp_cycles(1);
    flag <= 1'b1;
    adp_cycles(1);
    count <= 16'd0;
    toggle <= 8'd0;
    length = $urandom_range(8, 14);
    adp_cycles(length - 1);
    flag <= 1'b0;

    // Out of reset, a skip at its earliest in half of the trials
    skip_late = $urandom_range(0, 1);
    skip_pair = $urandom_range(0, 7);
    skip_due = '0;
    adp_cycles(2);
    if (skip_late) begin
      toggle[skip_pair] <= ~toggle[skip_pair];
      skip_due[skip_pair] = 1'b1;
      skips_made++;
    end
    repeat ($urandom_range(0, 3)) round();
    repeat (12) @(posedge hclk);
    if (u_regs.skip !== skip_due) begin
      fail($sformatf("trial %0d: SKIP %02x after an engine reset, %02x due", n, u_regs.skip, skip_due));
      false_skips++;
    end
    mixes_seen += trial_mix;
    checking = 1'b0;
  endtask

  initial begin : watchdog
    #5ms;
    $display("ERROR watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (10) @(posedge hclk);
    rst <= 1'b0;
    @(posedge clk_adp);
    flag <= 1'b0;
    repeat (10) @(posedge hclk);
    for (int n = 0; n < TRIALS; n++) begin
      trial(n);
    end
    $display("note: %0d trials, %0d with a skip at its earliest after the reset", TRIALS, skips_made);
    $display("note: %0d trials took the Gray bits of one edge at different hclk edges", mixes_seen);
    $display("note: %0d trials ended with SKIP other than due", false_skips);
    if (mixes_seen < TRIALS / 20) begin
      fail("too few trials with the Gray bits split across hclk edges to check ROUNDS");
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
