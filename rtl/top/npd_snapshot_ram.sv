// Snapshot SRAM of one pair, written by the lane and read by the engine

module npd_snapshot_ram (
  input  logic        wclk,
  input  logic        wrst,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rrst,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        test_mode
);

  logic write_open;
  logic read_open;
  logic write_clk;
  logic read_clk;

  // Port gates
  // Each port's clock reaches the macro only for its strobe, and in reset.
  // The macro ignores an edge with its strobe low, so a gated edge loses
  // nothing.
  assign write_open = wen | wrst;
  assign read_open = ren | rrst;

  npd_clock_gate u_write_gate (
    .clk       (wclk),
    .enable    (write_open),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  npd_clock_gate u_read_gate (
    .clk       (rclk),
    .enable    (read_open),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  // Whole words only: every bit of the mask is tied on.
  fakeregfile_128x64 u_sram (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
