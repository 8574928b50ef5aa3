// The gated snapshot writer beside release 1.1's ungated one, from equal
// register values, with every input free and the clock free to toggle.
module snapshot_writer_gates_miter #(
  parameter bit INVARIANT = 1
) (
  input logic       clk,
  input logic       rst,
  input logic       scan_en,
  input logic       start,
  input logic [7:0] noise
);

  logic        taken [2];
  logic        snap_ready [2];
  logic        snap_wen [2];
  logic [6:0]  snap_waddr [2];
  logic [63:0] snap_wdata [2];
  logic        same_state;
  logic        first = 1'b1;

  npd_snapshot_writer_ungated ungated (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .noise      (noise),
    .taken      (taken[0]),
    .snap_ready (snap_ready[0]),
    .snap_wen   (snap_wen[0]),
    .snap_waddr (snap_waddr[0]),
    .snap_wdata (snap_wdata[0])
  );

  npd_snapshot_writer gated (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .start      (start),
    .noise      (noise),
    .taken      (taken[1]),
    .snap_ready (snap_ready[1]),
    .snap_wen   (snap_wen[1]),
    .snap_waddr (snap_waddr[1]),
    .snap_wdata (snap_wdata[1])
  );

  // Register state, the word gate's latch aside
  assign same_state = ungated.pending == gated.pending
                      && ungated.capturing == gated.capturing
                      && ungated.count == gated.count
                      && ungated.snap_wdata == gated.snap_wdata
                      && ungated.snap_wen == gated.snap_wen
                      && ungated.snap_waddr == gated.snap_waddr
                      && ungated.snap_ready == gated.snap_ready;

  // Common start, held until the first rising edge of clk
  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_state);
    end
  end

  // Outputs
  always_comb begin
    assert (taken[0] == taken[1]);
    assert (snap_ready[0] == snap_ready[1]);
    assert (snap_wen[0] == snap_wen[1]);
    assert (snap_waddr[0] == snap_waddr[1]);
    assert (snap_wdata[0] == snap_wdata[1]);
  end

  // Induction invariant
  always_comb begin
    if (INVARIANT) begin
      assert (same_state);
    end
  end

  // Gate open in scan, and shut otherwise
  // These latches hold what the word gate saw in the clock's low phase. Its
  // own term is a snapshot in progress, read from release 1.1's writer and
  // never from the gated copy's enable net. The gate must pass every edge
  // while scan_en is high, and out of scan and reset only an edge at which a
  // snapshot is in progress, so a gate held open or opened by a wider term,
  // which changes no output and only costs power, fails here. It need not
  // open in reset, because the word register has no reset.
  logic reset_seen;
  logic scan_seen;
  logic word_seen;

  always_latch begin
    if (!clk) begin
      reset_seen = rst;
      scan_seen = scan_en;
      word_seen = ungated.capturing;
    end
  end

  always_comb begin
    if (clk && !first && scan_seen) begin
      assert (gated.word_clk);
    end
    if (clk && !first && !reset_seen && !scan_seen && !word_seen) begin
      assert (!gated.word_clk);
    end
  end

endmodule
