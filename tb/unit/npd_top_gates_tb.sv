// Unit bench of the top's clock gates in place: npd_top from its RTL, with
// the kit cells' unit-bench models and the SRAM model.
//
// A watcher on each of the top's gates (the engine gate, the eight link
// gates, the sixteen SRAM port gates, the eight store row gates and the
// correlation buffer gate) latches, in its clock's low phase, the gate's
// enable net and the block's test_mode pin, as the kit's gate does, and
// checks after every rising edge of the gate's clock that the gated clock
// is high exactly when that latched value is 1. The watcher reads the
// block's test_mode pin and not the gate's own test input, so a gate whose
// test enable is held at 1, which changes no output and only costs power,
// fails here: it passes edges while its enable is low out of test.
//
// The run: every reset asserted and released, a quiet stretch with
// adaptation off, an adaptation reset (which opens the engine gate), both
// ports through SLEEP to QUIET and back to ACTIVE (which closes and reopens
// the link gates), then scan mode with test_mode high. The bench fails a
// gate that never closed out of test, or never passed an edge in test, so
// that no check is empty.

`timescale 1ns / 1ps

module gate_watch #(
  parameter string NAME = "gate",
  parameter bit MUST_CLOSE = 1'b1
) (
  input logic clk,
  input logic enable,
  input logic test_mode,
  input logic gated
);

  logic seen;
  int   closed_edges = 0;
  int   open_edges = 0;
  int   test_edges = 0;
  int   errors = 0;

  always_latch begin
    if (!clk) begin
      seen = enable | test_mode;
    end
  end

  always @(posedge clk) begin
    #0.01;
    if (gated !== seen) begin
      errors++;
      if (errors <= 3) begin
        $display("ERROR %s: gated clock %b after an edge with enable or test_mode %b latched",
                 NAME, gated, seen);
      end
    end
    if (!seen) begin
      closed_edges++;
    end else if (test_mode) begin
      test_edges++;
    end else begin
      open_edges++;
    end
  end

  // Called at the end of the run: 1 if the gate failed or a check was empty
  function automatic int report();
    int bad;
    bad = errors > 0;
    if (MUST_CLOSE && closed_edges == 0) begin
      $display("ERROR %s: never closed out of test, so its closed check saw nothing", NAME);
      bad = 1;
    end
    if (test_edges == 0) begin
      $display("ERROR %s: passed no edge in test", NAME);
      bad = 1;
    end
    $display("GATE %s: %0d closed edges, %0d open, %0d in test, %0d errors",
             NAME, closed_edges, open_edges, test_edges, errors);
    return bad;
  endfunction

endmodule

module npd_top_gates_tb;

  localparam logic [1:0] LPI_ACTIVE = 2'b00;
  localparam logic [1:0] LPI_SLEEP = 2'b01;
  localparam logic [1:0] LPI_QUIET = 2'b10;

  logic        clk_a = 1'b0;
  logic        clk_b = 1'b0;
  logic        clk_adp = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_a_n = 1'b0;
  logic        rst_b_n = 1'b0;
  logic        rst_adp_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [39:0] ffe_a_sample = '0;
  logic [39:0] ffe_b_sample = '0;
  logic [15:0] dec_a_decision;
  logic [15:0] dec_b_decision;
  logic [39:0] dec_a_soft;
  logic [39:0] dec_b_soft;
  logic [1:0]  lpi_a_state = LPI_ACTIVE;
  logic [1:0]  lpi_b_state = LPI_ACTIVE;
  logic        dec_a_wake;
  logic        dec_b_wake;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;
  logic        scan_running = 1'b0;

  always #0.625 clk_a = ~clk_a;
  always #0.625 clk_b = ~clk_b;
  always #1.25 clk_adp = ~clk_adp;
  always #2.5 hclk = ~hclk;
  always #5 if (scan_running) scan_clk = ~scan_clk;

  // Noise-like samples on both ports
  always @(posedge clk_a) ffe_a_sample <= {$urandom, $urandom};
  always @(posedge clk_b) ffe_b_sample <= {$urandom, $urandom};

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
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Watchers
  gate_watch #(.NAME("u_engine_gate")) w_engine (
    .clk (dut.u_engine_gate.clk), .enable (dut.u_engine_gate.enable),
    .test_mode (test_mode), .gated (dut.u_engine_gate.gated_clk));

  gate_watch #(.NAME("u_engine.u_corr.u_buffer_gate")) w_buffer (
    .clk (dut.u_engine.u_corr.u_buffer_gate.clk), .enable (dut.u_engine.u_corr.u_buffer_gate.enable),
    .test_mode (test_mode), .gated (dut.u_engine.u_corr.u_buffer_gate.gated_clk));

  for (genvar r = 0; r < 8; r++) begin : g_row
    gate_watch #(.NAME($sformatf("u_engine.u_store.g_row[%0d].u_row_gate", r))) w_row (
      .clk (dut.u_engine.u_store.g_row[r].u_row_gate.clk),
      .enable (dut.u_engine.u_store.g_row[r].u_row_gate.enable),
      .test_mode (test_mode), .gated (dut.u_engine.u_store.g_row[r].u_row_gate.gated_clk));
  end

`define NPD_WATCH_PAIR(LANE) \
  gate_watch #(.NAME(`"u_link_``LANE.u_gate`")) w_link_``LANE ( \
    .clk (dut.u_link_``LANE.u_gate.clk), .enable (dut.u_link_``LANE.u_gate.enable), \
    .test_mode (test_mode), .gated (dut.u_link_``LANE.u_gate.gated_clk)); \
  gate_watch #(.NAME(`"u_ram_``LANE.u_write_gate`")) w_write_``LANE ( \
    .clk (dut.u_ram_``LANE.u_write_gate.clk), .enable (dut.u_ram_``LANE.u_write_gate.enable), \
    .test_mode (test_mode), .gated (dut.u_ram_``LANE.u_write_gate.gated_clk)); \
  gate_watch #(.NAME(`"u_ram_``LANE.u_read_gate`")) w_read_``LANE ( \
    .clk (dut.u_ram_``LANE.u_read_gate.clk), .enable (dut.u_ram_``LANE.u_read_gate.enable), \
    .test_mode (test_mode), .gated (dut.u_ram_``LANE.u_read_gate.gated_clk));

  `NPD_WATCH_PAIR(a0)
  `NPD_WATCH_PAIR(a1)
  `NPD_WATCH_PAIR(a2)
  `NPD_WATCH_PAIR(a3)
  `NPD_WATCH_PAIR(b0)
  `NPD_WATCH_PAIR(b1)
  `NPD_WATCH_PAIR(b2)
  `NPD_WATCH_PAIR(b3)

  function automatic int report_all();
    int bad;
    bad = w_engine.report() + w_buffer.report();
    bad += g_row[0].w_row.report() + g_row[1].w_row.report() + g_row[2].w_row.report()
         + g_row[3].w_row.report() + g_row[4].w_row.report() + g_row[5].w_row.report()
         + g_row[6].w_row.report() + g_row[7].w_row.report();
    bad += w_link_a0.report() + w_write_a0.report() + w_read_a0.report();
    bad += w_link_a1.report() + w_write_a1.report() + w_read_a1.report();
    bad += w_link_a2.report() + w_write_a2.report() + w_read_a2.report();
    bad += w_link_a3.report() + w_write_a3.report() + w_read_a3.report();
    bad += w_link_b0.report() + w_write_b0.report() + w_read_b0.report();
    bad += w_link_b1.report() + w_write_b1.report() + w_read_b1.report();
    bad += w_link_b2.report() + w_write_b2.report() + w_read_b2.report();
    bad += w_link_b3.report() + w_write_b3.report() + w_read_b3.report();
    return bad;
  endfunction

  initial begin
    int bad;

    // Every reset asserted, then released
    #100;
    hresetn = 1'b1;
    rst_adp_n = 1'b1;
    #20;
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;

    // Quiet stretch, adaptation off
    #2000;

    // An adaptation reset opens the engine gate
    rst_adp_n = 1'b0;
    #50;
    rst_adp_n = 1'b1;
    #1000;

    // Both ports through SLEEP to QUIET, which closes their link gates
    lpi_a_state = LPI_SLEEP;
    lpi_b_state = LPI_SLEEP;
    #200;
    lpi_a_state = LPI_QUIET;
    lpi_b_state = LPI_QUIET;
    #2000;
    lpi_a_state = LPI_ACTIVE;
    lpi_b_state = LPI_ACTIVE;
    #1000;

    // Scan mode: every gate passes every edge of scan_clk
    test_mode = 1'b1;
    #20;
    scan_running = 1'b1;
    #400;
    scan_en = 1'b1;
    #400;
    scan_running = 1'b0;
    #20;

    bad = report_all();
    if (bad == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d gates", bad);
    end
    $finish;
  end

endmodule
