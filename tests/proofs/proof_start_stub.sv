// Ports of proof_start for the SV frontend, replaced by proof_start.v
(* blackbox *)
module proof_start (
  input  logic [1:0] clocks,
  input  logic       agree,
  output logic [7:0] probe
);
endmodule
