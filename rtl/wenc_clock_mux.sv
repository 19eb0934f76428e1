// Test clock mux

module wenc_clock_mux (
  input  logic clk_function,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Build from kit cells so that u_mux/Y keeps its name for the generated clock.
  INVx2_ASAP7_75t_SL u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_SL u_mux (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_function),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
