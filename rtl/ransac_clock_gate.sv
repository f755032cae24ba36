// ------------------------------------------------------------------
// ransac_clock_gate.sv
// Kit clock gate, held open during reset
// ------------------------------------------------------------------

module ransac_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  logic enable;

  // The gate is open while the domain is in reset, so the registers behind
  // it see the edges that reset them.
  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
