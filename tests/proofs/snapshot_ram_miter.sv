// Release 1.1's snapshot SRAM wrapper beside the gated one, each with the
// SRAM model. Read data and memory words must agree at every step, each gate
// must pass every edge of its clock while its reset or test_mode is high, and
// out of them only an edge at which its port is enabled.
module snapshot_ram_miter (
  input logic        wclk,
  input logic        wrst,
  input logic        wen,
  input logic [6:0]  waddr,
  input logic [63:0] wdata,
  input logic        rclk,
  input logic        rrst,
  input logic        ren,
  input logic [6:0]  raddr,
  input logic        test_mode
);

  logic [63:0] rdata [2];

  npd_snapshot_ram_released released (
    .wclk  (wclk),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata),
    .rclk  (rclk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[0])
  );

  npd_snapshot_ram gated (
    .wclk      (wclk),
    .wrst      (wrst),
    .wen       (wen),
    .waddr     (waddr),
    .wdata     (wdata),
    .rclk      (rclk),
    .rrst      (rrst),
    .ren       (ren),
    .raddr     (raddr),
    .rdata     (rdata[1]),
    .test_mode (test_mode)
  );

  // Probe
  // The words are compared at one address, free but fixed for the whole
  // trace, so the proof covers every address without a solver having to
  // relate all 8,192 bits at once. The read data must agree whenever the
  // last read, or the start, was at that address.
  logic [7:0] probe_value;
  logic [6:0] probe;
  logic [6:0] last_raddr;
  logic       read_seen;
  logic       agree;
  logic       agree_at_probe;

  assign probe = probe_value[6:0];

  always_ff @(posedge rclk) begin
    if (ren) begin
      last_raddr <= raddr;
      read_seen <= 1'b1;
    end
  end

  assign agree_at_probe = released.u_sram.mem[probe] == gated.u_sram.mem[probe]
                       && (rdata[0] == rdata[1] || (read_seen && last_raddr != probe));

  // Start
  // Both copies hold the same word at the probe and the same read data, and
  // anything else is free. Both clocks start low, so the first edge comes
  // after a low phase that the gate latches have followed, as on silicon.
  assign agree = agree_at_probe && rdata[0] == rdata[1] && !read_seen;

  proof_start u_start (
    .clocks ({wclk, rclk}),
    .agree  (agree),
    .probe  (probe_value)
  );

  // Outputs and words
  always_comb begin
    assert (agree_at_probe);
  end

  // Gates open in reset and in test, and shut otherwise
  // These latches hold what the gates saw in the clock's low phase. Out of
  // reset and test a gate passes an edge only when its port is enabled; a
  // gate held open changes no read data and only costs power.
  logic write_reset_seen;
  logic write_test_seen;
  logic write_enable_seen;
  logic read_reset_seen;
  logic read_test_seen;
  logic read_enable_seen;

  always_latch begin
    if (!wclk) begin
      write_reset_seen = wrst;
      write_test_seen = test_mode;
      write_enable_seen = wen;
    end
  end

  always_latch begin
    if (!rclk) begin
      read_reset_seen = rrst;
      read_test_seen = test_mode;
      read_enable_seen = ren;
    end
  end

  always_comb begin
    if (wclk && write_reset_seen) begin
      assert (gated.write_clk);
    end
    if (wclk && write_test_seen) begin
      assert (gated.write_clk);
    end
    if (rclk && read_reset_seen) begin
      assert (gated.read_clk);
    end
    if (rclk && read_test_seen) begin
      assert (gated.read_clk);
    end
    if (wclk && !write_reset_seen && !write_test_seen && !write_enable_seen) begin
      assert (!gated.write_clk);
    end
    if (rclk && !read_reset_seen && !read_test_seen && !read_enable_seen) begin
      assert (!gated.read_clk);
    end
  end

endmodule
