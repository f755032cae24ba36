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

  function automatic logic [12:0] multiple(input logic [10:0] base, input logic [12:0] triple,
                                           input logic [1:0] digit);
    case (digit)
      2'd0:    return 13'h0;
      2'd1:    return 13'(base);
      2'd2:    return {1'b0, base, 1'b0};
      default: return triple;
    endcase
  endfunction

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

  // The product r * count is built over three stages: four 4-bit
  // partial products, two pair sums, then the sum that gives the index.
  // Each partial product adds two radix-4 multiples of count, picked
  // from 0, 1, 2 and 3 times count, with 3 * count kept from the start.
  logic [31:0] state;
  logic [10:0] count_q;
  logic [12:0] count_triple;
  logic        running;
  logic        advanced;
  logic        part_valid;
  logic [14:0] part [4];
  logic        pair_valid;
  logic [18:0] pair [2];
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

  // The start, seed and count are registered first, and the seed goes
  // into the state as it is, so the first draw advances it and the start
  // stays out of the advance network.
  logic        start_q;
  logic [31:0] seed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      running     <= 1'b0;
      advanced    <= 1'b0;
      part_valid  <= 1'b0;
      pair_valid  <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      start_q <= start;
      if (start || start_q) begin
        running     <= start_q;
        advanced    <= 1'b0;
        part_valid  <= 1'b0;
        pair_valid  <= 1'b0;
        index_valid <= 1'b0;
      end else if (advance_en) begin
        advanced    <= running;
        part_valid  <= advanced;
        pair_valid  <= part_valid;
        index_valid <= pair_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      seed_q  <= seed;
      count_q <= count;
    end
    if (start_q) begin
      count_triple <= 13'(count_q) + {1'b0, count_q, 1'b0};
      state        <= (seed_q == 32'h0) ? ZERO_SEED_STATE : seed_q;
    end else if (running && advance_en) begin
      state <= advance(state);
    end
    if (advanced && advance_en)
      for (int nibble = 0; nibble < 4; nibble++)
        part[nibble] <= 15'(multiple(count_q, count_triple, state[4*nibble +: 2])) +
                        {multiple(count_q, count_triple, state[4*nibble + 2 +: 2]), 2'b00};
    if (part_valid && advance_en) begin
      pair[0] <= 19'(part[0]) + {part[1], 4'h0};
      pair[1] <= 19'(part[2]) + {part[3], 4'h0};
    end
    if (pair_valid && advance_en)
      index <= 10'((27'(pair[0]) + {pair[1], 8'h0}) >> 16);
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
    end else if (start || start_q) begin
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
