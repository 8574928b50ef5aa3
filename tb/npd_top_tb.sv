// Self-checking testbench of npd_top, run by +test=<name>

`timescale 1ns / 1ps

module npd_top_tb;

  localparam int PAIRS = 8;
  localparam int MAX_TAPS = 28;
  localparam int HISTORY = 64;
  localparam int NOISE_LENGTH = 4096;
  localparam int HEADER_WORDS = 64;
  localparam int CASE_WORDS = HEADER_WORDS + 2 * 5 * 17 * MAX_TAPS;

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STEP = 12'h004;
  localparam logic [11:0] ADDR_LEAK = 12'h008;
  localparam logic [11:0] ADDR_TAP_EN = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_ROUNDS = 12'h014;
  localparam logic [11:0] ADDR_INFO = 12'h018;
  localparam logic [11:0] ADDR_COEF = 12'h400;

  localparam logic [1:0] LPI_ACTIVE = 2'b00;
  localparam logic [1:0] LPI_SLEEP = 2'b01;
  localparam logic [1:0] LPI_QUIET = 2'b10;
  localparam logic [1:0] LPI_WAKE = 2'b11;

  // Minimum reset lengths in ns
  localparam real MIN_RESET_A = 8 * 1.25;
  localparam real MIN_RESET_ADP = 20.0;
  localparam real MIN_RESET_H = 8 * 5.0;

  // Bounds on the lane clocks after an LPI change, in clk_a cycles
  localparam int STOP_CYCLES_RUNNING = 256;
  localparam int STOP_CYCLES_ENGINE_RESET = 16;
  localparam int RESTART_CYCLES = 4;

  // Ports of the design
  logic        clk_a;
  logic        clk_b;
  logic        clk_adp;
  logic        hclk;
  logic        scan_clk;
  logic        rst_a_n;
  logic        rst_b_n;
  logic        rst_adp_n;
  logic        hresetn;
  logic [39:0] ffe_a_sample;
  logic [39:0] ffe_b_sample;
  logic [15:0] dec_a_decision;
  logic [15:0] dec_b_decision;
  logic [39:0] dec_a_soft;
  logic [39:0] dec_b_soft;
  logic [1:0]  lpi_a_state;
  logic [1:0]  lpi_b_state;
  logic        dec_a_wake;
  logic        dec_b_wake;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // The bench is the only master, so the bus HREADY is the slave's own.
  assign ahb_hready = ahb_hreadyout;

  npd_top dut (
    .clk_a          (clk_a),
    .clk_b          (clk_b),
    .clk_adp        (clk_adp),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .rst_a_n        (rst_a_n),
    .rst_b_n        (rst_b_n),
    .rst_adp_n      (rst_adp_n),
    .hresetn        (hresetn),
    .ffe_a_sample   (ffe_a_sample),
    .ffe_b_sample   (ffe_b_sample),
    .dec_a_decision (dec_a_decision),
    .dec_b_decision (dec_b_decision),
    .dec_a_soft     (dec_a_soft),
    .dec_b_soft     (dec_b_soft),
    .lpi_a_state    (lpi_a_state),
    .lpi_b_state    (lpi_b_state),
    .dec_a_wake     (dec_a_wake),
    .dec_b_wake     (dec_b_wake),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string test_name;
  int seed;
  int errors = 0;
  string first_error;
  int taps;
  realtime period_a;

  function automatic void finish_bench();
    print_wake_figures();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string reason);
    errors++;
    if (errors == 1) begin
      first_error = reason;
    end
    $display("[%0.3f ns] ERROR %s", $realtime, reason);
    if (errors >= 20) begin
      finish_bench();
    end
  endfunction

  function automatic void fatal(string reason);
    fail(reason);
    finish_bench();
  endfunction

  function automatic void note(string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  // Clocks
  // clk_b runs 100 ppm slow and the other clocks have their own offsets, so the
  // phases between domains sweep during a run.
  initial begin
    period_a = 1.25;
    void'($value$plusargs("period_ns=%f", period_a));
    clk_a = 1'b0;
    forever begin
      #(period_a / 2.0);
      clk_a = ~clk_a;
    end
  end

  initial begin
    clk_b = 1'b0;
    #0.29;
    forever begin
      for (int half = 0; half < 15; half++) begin
        #(period_a / 2.0);
        clk_b = ~clk_b;
      end
      #(period_a / 2.0 + 0.001);
      clk_b = ~clk_b;
    end
  end

  initial begin
    clk_adp = 1'b0;
    #0.77;
    forever begin
      for (int half = 0; half < 26; half++) begin
        #1.25;
        clk_adp = ~clk_adp;
      end
      #1.251;
      clk_adp = ~clk_adp;
    end
  end

  initial begin
    hclk = 1'b0;
    #1.9;
    forever begin
      for (int half = 0; half < 7; half++) begin
        #2.5;
        hclk = ~hclk;
      end
      #2.501;
      hclk = ~hclk;
    end
  end

  longint adp_cycles;
  always @(posedge clk_adp) begin
    adp_cycles <= adp_cycles + 1;
  end

  `include "npd_top_tb_cases.svh"
  `include "npd_top_tb_ahb.svh"
  `include "npd_top_tb_ports.svh"
  `include "npd_top_tb_engine.svh"
  `include "npd_top_tb_runs.svh"

  // Static inputs and power-up
  initial begin
    test_mode = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_a_n = 1'b0;
    rst_b_n = 1'b0;
    rst_adp_n = 1'b0;
    hresetn = 1'b0;
    lpi_a_state = LPI_ACTIVE;
    lpi_b_state = LPI_ACTIVE;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    adp_cycles = 0;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load_cases();
    initialise_ports();
    run_test();
    finish_bench();
  end

  // Watchdog on simulated time
  initial begin
    #2_000_000;
    fatal("watchdog: run did not finish within 2 ms of simulated time");
  end

endmodule
