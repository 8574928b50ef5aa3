// Release 1.1's snapshot writer, rtl/lane/npd_snapshot_writer.sv at commit 5376641 unchanged below this line
// Snapshot writer: packs 1,024 noise samples, eight to a word, into the SRAM.
// A start takes the samples from the one presented in its own cycle plus one,
// which reach the registered noise three cycles later. Bytes shift in from the
// top, so the oldest sample of a word ends in its low byte.
module npd_snapshot_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [7:0]  noise,
  output logic        taken,
  output logic        snap_ready,
  output logic        snap_wen,
  output logic [6:0]  snap_waddr,
  output logic [63:0] snap_wdata
);

  logic [1:0] pending;
  logic       capturing;
  logic       capture;
  logic [9:0] count;

  // Start delay and capture window
  // A start during a capture stops it at once, so no word of the old
  // snapshot is written after the restart.
  assign capture = capturing & ~start;
  assign taken = capture & (count == 10'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      capturing <= 1'b0;
      count <= '0;
    end else begin
      pending <= {pending[0], start};
      if (start) begin
        capturing <= 1'b0;
        count <= '0;
      end else if (pending[1]) begin
        capturing <= 1'b1;
      end else if (capture) begin
        capturing <= count != 10'd1023;
        count <= count + 10'd1;
      end
    end
  end

  // Word assembly
  always_ff @(posedge clk) begin
    if (capture) begin
      snap_wdata <= {noise, snap_wdata[63:8]};
    end
  end

  // Write strobe, address and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      snap_wen <= 1'b0;
      snap_waddr <= '0;
      snap_ready <= 1'b0;
    end else begin
      snap_wen <= capture & (count[2:0] == 3'd7);
      if (capture & (count[2:0] == 3'd7)) begin
        snap_waddr <= count[9:3];
      end
      if (start) begin
        snap_ready <= 1'b0;
      end else if (snap_wen & (snap_waddr == 7'd127)) begin
        snap_ready <= 1'b1;
      end
    end
  end

endmodule
