// Test clock mux
module tdma_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic func_mode;

  // Build the mux from kit cells so that synthesis can't fold it into a
  // hazard-free gate whose consensus term joins the two clocks
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (func_clk),
    .A2 (func_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
