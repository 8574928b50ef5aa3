// Scan clock mux at a clock pin

module npd_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // The kit has no 2:1 mux, so an AO22 is used with the select and its
  // complement. test_mode is static, so the select cannot glitch the clock.
  assign func_select = ~test_mode;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
