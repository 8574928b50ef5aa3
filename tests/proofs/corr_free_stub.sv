// Correlation unit's ports, a black box that the proof script turns into a
// cut point, so its outputs are free at every step
(* blackbox *)
module npd_engine_corr #(
  parameter int TAPS = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,
  input  logic                start,
  input  logic [2:0]          pair,
  output logic                done,
  output logic [7:0]          rd_en,
  output logic [6:0]          rd_addr,
  input  logic                rd_valid,
  input  logic [63:0]         rd_data,
  output logic [TAPS:0][15:0] rho
);
endmodule
