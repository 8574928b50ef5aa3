// Clock pins with their scan muxes

module npd_clock_root (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_adp,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_a_root,
  output logic clk_b_root,
  output logic clk_adp_root,
  output logic hclk_root
);

  npd_clock_mux u_clk_a_mux (
    .clk_func  (clk_a),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_a_root)
  );

  npd_clock_mux u_clk_b_mux (
    .clk_func  (clk_b),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_b_root)
  );

  npd_clock_mux u_clk_adp_mux (
    .clk_func  (clk_adp),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_adp_root)
  );

  npd_clock_mux u_hclk_mux (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

endmodule
