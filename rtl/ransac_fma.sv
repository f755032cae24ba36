// ------------------------------------------------------------------
// ransac_fma.sv
// Pipelined FP32 fused multiply-add with seed tables
// ------------------------------------------------------------------

module ransac_fma (
  input  logic        clk,
  input  logic        en,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result
);

  localparam logic [31:0] QNAN = 32'h7FC0_0000;

  // ================================================================
  // Stage 1: decode, multiplier digits and alignment shift
  // ================================================================

  // operand fields
  logic        a_sign;
  logic        b_sign;
  logic        c_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_sign     = in_a[31];
  assign b_sign     = in_b[31];
  assign c_sign     = in_c[31];
  assign a_exponent = in_a[30:23];
  assign b_exponent = in_b[30:23];
  assign c_exponent = in_c[30:23];

  // subnormals read as zero
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_inf  = (&a_exponent) & ~(|in_a[22:0]);
  assign b_inf  = (&b_exponent) & ~(|in_b[22:0]);
  assign c_inf  = (&c_exponent) & ~(|in_c[22:0]);
  assign a_nan  = (&a_exponent) & (|in_a[22:0]);
  assign b_nan  = (&b_exponent) & (|in_b[22:0]);
  assign c_nan  = (&c_exponent) & (|in_c[22:0]);

  assign a_significand = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, in_b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, in_c[22:0]};

  // Radix-4 multiplier digits select once, twice or three times the
  // multiplicand. The triple is taken before the zero test to keep the adder
  // off that path, so a zero multiplicand clears the digits instead.
  logic [25:0] a_triple;
  logic [11:0] digit_one;
  logic [11:0] digit_two;
  logic [11:0] digit_three;

  assign a_triple = {3'd1, in_a[22:0]} + {2'd1, in_a[22:0], 1'b0};

  always_comb begin
    for (int digit = 0; digit < 12; digit++) begin
      digit_one[digit]   = ~a_zero & (b_significand[2 * digit +: 2] == 2'd1);
      digit_two[digit]   = ~a_zero & (b_significand[2 * digit +: 2] == 2'd2);
      digit_three[digit] = ~a_zero & (b_significand[2 * digit +: 2] == 2'd3);
    end
  end

  // special results of fma
  logic        product_sign;
  logic        product_inf;
  logic        invalid;
  logic        fma_special;
  logic [31:0] fma_special_value;

  assign product_sign = a_sign ^ b_sign;
  assign product_inf  = a_inf | b_inf;
  assign invalid      = a_nan | b_nan | c_nan
                      | (a_inf & b_zero) | (b_inf & a_zero)
                      | (product_inf & c_inf & (c_sign != product_sign));
  assign fma_special  = invalid | product_inf | c_inf;

  always_comb begin
    if (invalid) begin
      fma_special_value = QNAN;
    end else if (product_inf) begin
      fma_special_value = {product_sign, 8'hFF, 23'd0};
    end else begin
      fma_special_value = {c_sign, 8'hFF, 23'd0};
    end
  end

  // Bit 46 of the product frame has weight 2^(frame_exponent - 127). When
  // the addend is more than 27 places above the product the frame follows
  // the addend instead, and the product is left unshifted below it: it then
  // stays under a quarter ulp of the addend, so the rounded result is the
  // same.
  logic signed [10:0] product_exponent;
  logic signed [10:0] shift_wide;
  logic signed [10:0] frame_exponent;
  logic        [6:0]  align_shift;

  assign product_exponent = $signed({3'd0, a_exponent}) + $signed({3'd0, b_exponent}) - 11'sd127;
  assign shift_wide       = product_exponent - $signed({3'd0, c_exponent}) + 11'sd27;

  always_comb begin
    if (a_zero || b_zero) begin
      frame_exponent = $signed({3'd0, c_exponent});
      align_shift    = 7'd27;
    end else if (shift_wide < 0) begin
      frame_exponent = $signed({3'd0, c_exponent}) - 11'sd27;
      align_shift    = 7'd0;
    end else if (shift_wide > 11'sd127) begin
      frame_exponent = product_exponent;
      align_shift    = 7'd127;
    end else begin
      frame_exponent = product_exponent;
      align_shift    = shift_wide[6:0];
    end
  end

  // addend bits below the frame, for the sticky bit
  logic [4:0] c_trailing;

  always_comb begin
    c_trailing = 5'd0;
    for (int i = 22; i >= 0; i--) begin
      if (c_significand[i]) begin
        c_trailing = 5'(i);
      end
    end
    if (c_significand[22:0] == 23'd0) begin
      c_trailing = 5'd23;
    end
  end

  // stage 1 register
  logic               s1_valid;
  logic        [1:0]  s1_op;
  logic        [23:0] s1_multiplicand;
  logic        [25:0] s1_triple;
  logic        [11:0] s1_digit_one;
  logic        [11:0] s1_digit_two;
  logic        [11:0] s1_digit_three;
  logic        [23:0] s1_addend;
  logic        [7:0]  s1_a_exponent;
  logic signed [10:0] s1_frame_exponent;
  logic        [6:0]  s1_align_shift;
  logic        [4:0]  s1_addend_trailing;
  logic               s1_a_sign;
  logic               s1_a_zero;
  logic               s1_a_inf;
  logic               s1_a_nan;
  logic               s1_subtract;
  logic               s1_sign;
  logic               s1_special;
  logic        [31:0] s1_special_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_valid           <= in_valid;

      // Data loads only with a valid operation, to save clock power.
      if (in_valid) begin
        s1_op              <= in_op;
        s1_multiplicand    <= a_significand;
        s1_triple          <= a_triple;
        s1_digit_one       <= digit_one;
        s1_digit_two       <= digit_two;
        s1_digit_three     <= digit_three;
        s1_addend          <= c_significand;
        s1_a_exponent      <= a_exponent;
        s1_frame_exponent  <= frame_exponent;
        s1_align_shift     <= align_shift;
        s1_addend_trailing <= c_trailing;
        s1_a_sign          <= a_sign;
        s1_a_zero          <= a_zero;
        s1_a_inf           <= a_inf;
        s1_a_nan           <= a_nan;
        s1_subtract        <= product_sign ^ c_sign;
        s1_sign            <= product_sign;
        s1_special         <= fma_special;
        s1_special_value   <= fma_special_value;
      end
    end
  end

  // ================================================================
  // Stage 2: product tree, addend alignment and seeds
  // ================================================================

  // Carry-save product: 12 radix-4 rows reduced by five levels of 3:2
  // counters. Every row stays below 2^48 because all rows are non-negative
  // and sum to the product, so the carries shifted out of bit 47 are
  // always zero.
  function automatic logic [95:0] product_tree(input logic [23:0] multiplicand,
                                               input logic [25:0] triple,
                                               input logic [11:0] one,
                                               input logic [11:0] two,
                                               input logic [11:0] three);
    logic [47:0] rows [12];
    logic [25:0] multiple;
    logic [47:0] first;
    logic [47:0] second;
    logic [47:0] third;
    int          count;
    int          next;
    int          rest;
    for (int row = 0; row < 12; row++) begin
      multiple  = one[row] ? 26'(multiplicand) : 26'd0;
      multiple |= two[row] ? {1'b0, multiplicand, 1'b0} : 26'd0;
      multiple |= three[row] ? triple : 26'd0;
      rows[row] = 48'(multiple) << (2 * row);
    end
    count = 12;
    for (int level = 0; level < 5; level++) begin
      next = 0;
      for (int group = 0; group < 4; group++) begin
        if (3 * group + 2 < count) begin
          first      = rows[3 * group];
          second     = rows[3 * group + 1];
          third      = rows[3 * group + 2];
          rows[next] = first ^ second ^ third;
          rows[next + 1] = ((first & second) | (first & third) | (second & third)) << 1;
          next += 2;
        end
      end
      rest = (count / 3) * 3;
      for (int row = 0; row < 2; row++) begin
        if (rest + row < count) begin
          rows[next] = rows[rest + row];
          next += 1;
        end
      end
      count = next;
    end
    return {rows[1], rows[0]};
  endfunction

  logic [47:0] product_sum;
  logic [47:0] product_carry;

  assign {product_carry, product_sum} = product_tree(s1_multiplicand, s1_triple, s1_digit_one,
                                                     s1_digit_two, s1_digit_three);

  // addend alignment
  logic [73:0] aligned;
  logic        addend_sticky;
  logic [74:0] addend_term;

  assign aligned       = {s1_addend, 50'd0} >> s1_align_shift;
  assign addend_sticky = s1_addend[23] && (s1_align_shift > 7'd50 + {2'd0, s1_addend_trailing});
  assign addend_term   = {aligned, addend_sticky} ^ {75{s1_subtract}};

  // seeds
  logic [7:0]  rcp_index;
  logic [7:0]  rsq_index;
  logic [9:0]  rcp_fraction;
  logic [9:0]  rsq_fraction;
  logic [7:0]  rcp_exponent;
  logic [7:0]  rsq_exponent;
  logic [31:0] rcp_value;
  logic [31:0] rsq_value;

  assign rcp_index = s1_multiplicand[22:15];
  assign rsq_index = {~s1_a_exponent[0], s1_multiplicand[22:16]};

  ransac_seed_tables u_seed_tables (
    .rcp_index    (rcp_index),
    .rsq_index    (rsq_index),
    .rcp_fraction (rcp_fraction),
    .rsq_fraction (rsq_fraction)
  );

  assign rcp_exponent = 8'd253 - s1_a_exponent;
  assign rsq_exponent = 8'((9'd380 - {1'b0, s1_a_exponent}) >> 1);

  always_comb begin
    if (s1_a_nan) begin
      rcp_value = QNAN;
    end else if (s1_a_zero) begin
      rcp_value = {s1_a_sign, 8'hFF, 23'd0};
    end else if (s1_a_inf || s1_a_exponent >= 8'd253) begin
      rcp_value = 32'd0;
    end else begin
      rcp_value = {s1_a_sign, rcp_exponent, rcp_fraction, 13'd0};
    end
  end

  always_comb begin
    if (s1_a_nan) begin
      rsq_value = QNAN;
    end else if (s1_a_zero) begin
      rsq_value = {1'b0, 8'hFF, 23'd0};
    end else if (s1_a_sign) begin
      rsq_value = QNAN;
    end else if (s1_a_inf) begin
      rsq_value = 32'd0;
    end else begin
      rsq_value = {1'b0, rsq_exponent, rsq_fraction, 13'd0};
    end
  end

  // result override
  logic        override;
  logic [31:0] override_value;

  always_comb begin
    case (s1_op)
      2'd1:    override_value = rcp_value;
      2'd2:    override_value = rsq_value;
      default: override_value = s1_special_value;
    endcase
  end

  assign override = (s1_op == 2'd1) | (s1_op == 2'd2) | s1_special;

  // stage 2 register
  logic               s2_valid;
  logic        [47:0] s2_product_sum;
  logic        [47:0] s2_product_carry;
  logic        [74:0] s2_addend_term;
  logic signed [10:0] s2_exponent;
  logic               s2_subtract;
  logic               s2_sign;
  logic               s2_override;
  logic        [31:0] s2_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_valid          <= s1_valid;

      // valid operations only
      if (s1_valid) begin
        s2_product_sum    <= product_sum;
        s2_product_carry  <= product_carry;
        s2_addend_term    <= addend_term;
        s2_exponent       <= s1_frame_exponent;
        s2_subtract       <= s1_subtract;
        s2_sign           <= s1_sign;
        s2_override       <= override;
        s2_override_value <= override_value;
      end
    end
  end

  // ================================================================
  // Stage 3: wide add and its negation
  // ================================================================

  // Bit 0 of the addend term stands for every addend bit shifted out below
  // the frame. The carry row has a free bit 0, which takes the +1 of the
  // two's complement.
  logic [76:0] first_term;
  logic [76:0] second_term;
  logic [76:0] third_term;
  logic [76:0] half_sum;
  logic [75:0] half_carry;
  logic [76:0] sum;
  logic [75:0] negated;

  assign first_term  = {28'd0, s2_product_sum, 1'b0};
  assign second_term = {28'd0, s2_product_carry, 1'b0};
  assign third_term  = {{2{s2_subtract}}, s2_addend_term};
  assign half_sum    = first_term ^ second_term ^ third_term;
  assign half_carry  = 76'((first_term & second_term) | (first_term & third_term) | (second_term & third_term));

  // The negation is -(h + 2c + 1) = ~h + 2 ~c + 2, built beside the sum so
  // that stage 4 only selects. It is used only for a negative sum, which
  // needs a subtraction.
  assign sum           = half_sum + {half_carry, s2_subtract};
  assign negated[0]    = ~half_sum[0];
  assign negated[75:1] = ~half_sum[75:1] + ~half_carry[74:0] + 75'd1;

  // stage 3 register
  logic               s3_valid;
  logic        [76:0] s3_sum;
  logic        [75:0] s3_negated;
  logic signed [10:0] s3_exponent;
  logic               s3_sign;
  logic               s3_override;
  logic        [31:0] s3_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s3_valid          <= s2_valid;

      // valid operations only
      if (s2_valid) begin
        s3_sum            <= sum;
        s3_negated        <= negated;
        s3_exponent       <= s2_exponent;
        s3_sign           <= s2_sign;
        s3_override       <= s2_override;
        s3_override_value <= s2_override_value;
      end
    end
  end

  // ================================================================
  // Stage 4: magnitude and leading zero count
  // ================================================================

  logic        negative;
  logic [75:0] magnitude;

  assign negative  = s3_sum[76];
  assign magnitude = negative ? s3_negated : s3_sum[75:0];

  // Leading zero count as a binary tree, one level per index bit. Ones
  // are padded below the magnitude, so a zero magnitude counts as 76.
  function automatic logic [6:0] leading_zeros(input logic [127:0] value);
    logic       valid [128];
    logic [6:0] count [128];
    for (int node = 0; node < 128; node++) begin
      valid[node] = value[127 - node];
      count[node] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        count[node] = valid[2 * node] ? count[2 * node] : count[2 * node + 1] | 7'(1 << (level - 1));
        valid[node] = valid[2 * node] | valid[2 * node + 1];
      end
    end
    return count[0];
  endfunction

  // stage 4 register
  logic               s4_valid;
  logic        [75:0] s4_magnitude;
  logic        [6:0]  s4_leading;
  logic               s4_zero;
  logic signed [10:0] s4_exponent;
  logic               s4_sign;
  logic               s4_override;
  logic        [31:0] s4_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s4_valid          <= s3_valid;

      // valid operations only
      if (s3_valid) begin
        s4_magnitude      <= magnitude;
        s4_leading        <= leading_zeros({magnitude, {52{1'b1}}});
        s4_zero           <= s3_sum == 77'd0;
        s4_exponent       <= s3_exponent;
        s4_sign           <= s3_sign ^ negative;
        s4_override       <= s3_override;
        s4_override_value <= s3_override_value;
      end
    end
  end

  // ================================================================
  // Stage 5: normalize
  // ================================================================

  // the leading one is dropped from the normalized magnitude
  logic        [74:0] normalized;
  logic signed [10:0] result_exponent;

  assign normalized      = 75'(s4_magnitude << s4_leading);
  assign result_exponent = s4_exponent + 11'sd28 - $signed({4'd0, s4_leading});

  // stage 5 register
  logic               s5_valid;
  logic        [22:0] s5_fraction;
  logic               s5_guard;
  logic               s5_sticky;
  logic signed [10:0] s5_exponent;
  logic               s5_zero;
  logic               s5_sign;
  logic               s5_override;
  logic        [31:0] s5_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s5_valid          <= s4_valid;

      // valid operations only
      if (s4_valid) begin
        s5_fraction       <= normalized[74:52];
        s5_guard          <= normalized[51];
        s5_sticky         <= |normalized[50:0];
        s5_exponent       <= result_exponent;
        s5_zero           <= s4_zero;
        s5_sign           <= s4_sign;
        s5_override       <= s4_override;
        s5_override_value <= s4_override_value;
      end
    end
  end

  // ================================================================
  // Stage 6: round and pack
  // ================================================================

  logic               round_up;
  logic               round_carry;
  logic        [22:0] rounded;
  logic signed [10:0] final_exponent;
  logic        [31:0] result;

  assign round_up               = s5_guard & (s5_sticky | s5_fraction[0]);
  assign {round_carry, rounded} = {1'b0, s5_fraction} + {23'd0, round_up};
  assign final_exponent         = s5_exponent + $signed({10'd0, round_carry});

  always_comb begin
    if (s5_override) begin
      result = s5_override_value;
    end else if (s5_zero || final_exponent <= 0) begin
      result = 32'd0;
    end else if (final_exponent >= 11'sd255) begin
      result = {s5_sign, 8'hFF, 23'd0};
    end else begin
      result = {s5_sign, final_exponent[7:0], rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      out_valid  <= s5_valid;

      // valid operations only
      if (s5_valid) begin
        out_result <= result;
      end
    end
  end

endmodule
