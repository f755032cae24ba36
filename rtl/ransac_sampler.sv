// ------------------------------------------------------------------
// ransac_sampler.sv
// LFSR draws of four distinct indices
// ------------------------------------------------------------------

module ransac_sampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] seed,
  input  logic [10:0] count,
  input  logic        take,
  output logic        quad_valid,
  output logic [39:0] quad
);

  localparam logic [31:0] MASK            = 32'h8020_0003;
  localparam logic [31:0] ZERO_SEED_STATE = 32'h6D2B_79F5;
  localparam int          STEPS_PER_DRAW  = 16;

  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < STEPS_PER_DRAW; step++)
      next = (next >> 1) ^ (next[0] ? MASK : 32'h0);
    return next;
  endfunction

  // ================================================================
  // Draw pipeline
  // ================================================================

  // state, then index, then the duplicate test
  logic [31:0] state;
  logic [31:0] state_source;
  logic [10:0] count_q;
  logic        running;
  logic        index_valid;
  logic [9:0]  index;
  logic [1:0]  held;
  logic [9:0]  slot [3];
  logic        duplicate;
  logic        advance_en;

  // The pipe stops only when a fourth index could complete a quadruple
  // that has nowhere to go. The stop ignores the duplicate test to keep
  // the compare out of the enable of the whole pipe.
  assign advance_en = !(quad_valid && !take && index_valid && held == 2'd3);

  assign state_source = start ? ((seed == 32'h0) ? ZERO_SEED_STATE : seed) : state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      index_valid <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      index_valid <= 1'b0;
    end else if (advance_en) begin
      index_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      count_q <= count;
    if (start || (running && advance_en))
      state <= advance(state_source);
    if (running && advance_en)
      index <= 10'((27'(state[15:0]) * 27'(count_q)) >> 16);
  end

  // ================================================================
  // Quadruple
  // ================================================================

  always_comb begin
    duplicate = 1'b0;
    for (int position = 0; position < 3; position++)
      if (2'(position) < held && slot[position] == index)
        duplicate = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= 2'd0;
      quad_valid <= 1'b0;
    end else if (start) begin
      held       <= 2'd0;
      quad_valid <= 1'b0;
    end else begin
      if (take)
        quad_valid <= 1'b0;
      if (advance_en && index_valid && !duplicate) begin
        held <= held + 2'd1;
        if (held == 2'd3)
          quad_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_en && index_valid && !duplicate) begin
      if (held == 2'd3)
        quad <= {index, slot[2], slot[1], slot[0]};
      else
        slot[held] <= index;
    end
  end

endmodule
