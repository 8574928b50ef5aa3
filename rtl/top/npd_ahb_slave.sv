// AHB-Lite slave of the register file. Register reads and writes take no wait
// state, a coefficient window read waits for npd_regs to answer, and every
// size other than 32 bits gets the two-cycle ERROR response. The address is
// kept for the data phase, so read data comes from the register file in the
// cycle that ends the transfer.

module npd_ahb_slave (
  input  logic        clk,
  input  logic        rst,

  // AHB-Lite
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // register file
  output logic [11:2] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  output logic        window_start,
  input  logic        window_done,
  input  logic        window_error
);

  logic take;
  logic size_ok;
  logic window;
  logic read_phase;
  logic window_wait;

  assign take = hsel & hready & htrans[1];
  assign size_ok = hsize == 3'b010;
  assign window = haddr[11:10] == 2'b01;

  // Address phase
  always_ff @(posedge clk) begin
    if (take) begin
      reg_addr <= haddr[11:2];
    end
  end

  // Data phase
  always_ff @(posedge clk) begin
    if (rst) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      read_phase <= 1'b0;
      reg_write <= 1'b0;
      window_start <= 1'b0;
      window_wait <= 1'b0;
    end else begin
      window_start <= 1'b0;
      reg_write <= 1'b0;
      if (window_wait) begin
        if (window_error) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          window_wait <= 1'b0;
        end else if (window_done) begin
          hreadyout <= 1'b1;
          window_wait <= 1'b0;
        end
      end else if (hresp & ~hreadyout) begin
        hreadyout <= 1'b1;
      end else begin
        hreadyout <= ~(take & (~size_ok | (~hwrite & window)));
        hresp <= take & ~size_ok;
        read_phase <= take & size_ok & ~hwrite;
        reg_write <= take & size_ok & hwrite;
        window_start <= take & size_ok & ~hwrite & window;
        window_wait <= take & size_ok & ~hwrite & window;
      end
    end
  end

  assign reg_wdata = hwdata;
  assign hrdata = read_phase ? reg_rdata : 32'd0;

endmodule
