// Start of every trace: the clocks are low and the two copies agree. The
// probe is chosen freely at the start and held. Read by read_verilog -formal,
// since the SV frontend has neither $initstate nor anyconst.
module proof_start (
  input  [1:0] clocks,
  input        agree,
  output [7:0] probe
);

  (* anyconst *) reg [7:0] chosen;

  assign probe = chosen;

  always @* begin
    if ($initstate) begin
      assume (clocks == 2'b00);
      assume (agree);
    end
  end

endmodule
