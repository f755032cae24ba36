// ------------------------------------------------------------------
// ransac_clock_mux.sv
// Test clock mux for the APB registers
// ------------------------------------------------------------------

module ransac_clock_mux (
  input  logic pclk,
  input  logic clk,
  input  logic test_mode,
  output logic clk_out
);

  logic function_mode;

  // The kit has no multiplexer cell. One AO22 carries both clocks, so the
  // clock tree sees a single cell, and the select inverter stays off the
  // clock path.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (pclk),
    .A2 (function_mode),
    .B1 (clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
