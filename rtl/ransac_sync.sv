// ------------------------------------------------------------------
// ransac_sync.sv
// Two-flop synchronizer for one level signal
// ------------------------------------------------------------------

module ransac_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  // The stages carry no reset, so the first one is fed by the foreign signal
  // alone. Two edges of a reset of at least 16 cycles leave them settled.
  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
