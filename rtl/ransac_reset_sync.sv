// ------------------------------------------------------------------
// ransac_reset_sync.sv
// Reset synchronizer, asynchronous assert, clocked release
// ------------------------------------------------------------------

module ransac_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode takes the pin directly so scan keeps control of the reset.
  // The select is built from kit cells: as plain logic, synthesis merged
  // the pin into the functional path, since the second stage is low
  // whenever the pin is, and the raw reset then reached every register.
  logic function_mode;

  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (arst_n),
    .A2 (test_mode),
    .B1 (second_stage),
    .B2 (function_mode),
    .Y  (rst_n)
  );

endmodule
