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
  // Stage 1: decode, partial products, exponent and alignment amount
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

  // seeds
  logic [7:0]  rcp_index;
  logic [7:0]  rsq_index;
  logic [9:0]  rcp_fraction;
  logic [9:0]  rsq_fraction;
  logic [7:0]  rcp_exponent;
  logic [7:0]  rsq_exponent;
  logic [31:0] rcp_value;
  logic [31:0] rsq_value;

  assign rcp_index = in_a[22:15];
  assign rsq_index = {~a_exponent[0], in_a[22:16]};

  ransac_seed_tables u_seed_tables (
    .rcp_index    (rcp_index),
    .rsq_index    (rsq_index),
    .rcp_fraction (rcp_fraction),
    .rsq_fraction (rsq_fraction)
  );

  assign rcp_exponent = 8'd253 - a_exponent;
  assign rsq_exponent = 8'((9'd380 - {1'b0, a_exponent}) >> 1);

  always_comb begin
    if (a_nan) begin
      rcp_value = QNAN;
    end else if (a_zero) begin
      rcp_value = {a_sign, 8'hFF, 23'd0};
    end else if (a_inf || a_exponent >= 8'd253) begin
      rcp_value = 32'd0;
    end else begin
      rcp_value = {a_sign, rcp_exponent, rcp_fraction, 13'd0};
    end
  end

  always_comb begin
    if (a_nan) begin
      rsq_value = QNAN;
    end else if (a_zero) begin
      rsq_value = {1'b0, 8'hFF, 23'd0};
    end else if (a_sign) begin
      rsq_value = QNAN;
    end else if (a_inf) begin
      rsq_value = 32'd0;
    end else begin
      rsq_value = {1'b0, rsq_exponent, rsq_fraction, 13'd0};
    end
  end

  // result override
  logic        override;
  logic [31:0] override_value;

  always_comb begin
    case (in_op)
      2'd1:    override_value = rcp_value;
      2'd2:    override_value = rsq_value;
      default: override_value = fma_special_value;
    endcase
  end

  assign override = (in_op == 2'd1) | (in_op == 2'd2) | fma_special;

  // partial products, three 24x8 slices of the 24x24 product
  logic [31:0] partial0;
  logic [31:0] partial1;
  logic [31:0] partial2;

  assign partial0 = a_significand * b_significand[7:0];
  assign partial1 = a_significand * b_significand[15:8];
  assign partial2 = a_significand * b_significand[23:16];

  // Bit 46 of the product frame has weight 2^(frame_exponent - 127). When
  // the addend is more than 27 places above the product the frame follows
  // the addend instead, and the product is left unshifted below it: it then
  // stays under a quarter ulp of the addend, so the rounded result is the
  // same.
  logic               product_zero;
  logic signed [10:0] product_exponent;
  logic signed [10:0] exponent_gap;
  logic signed [10:0] shift_wide;
  logic signed [10:0] frame_exponent;
  logic        [6:0]  align_shift;

  assign product_zero     = a_zero | b_zero;
  assign product_exponent = $signed({3'd0, a_exponent}) + $signed({3'd0, b_exponent}) - 11'sd127;
  assign exponent_gap     = $signed({3'd0, c_exponent}) - product_exponent;
  assign shift_wide       = 11'sd27 - exponent_gap;

  always_comb begin
    if (product_zero) begin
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

  // addend trailing zeros, for the sticky bit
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
  logic        [31:0] s1_partial0;
  logic        [31:0] s1_partial1;
  logic        [31:0] s1_partial2;
  logic        [23:0] s1_addend;
  logic        [6:0]  s1_shift;
  logic        [4:0]  s1_trailing;
  logic signed [10:0] s1_exponent;
  logic               s1_subtract;
  logic               s1_sign;
  logic               s1_override;
  logic        [31:0] s1_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s1_valid          <= in_valid;
      s1_partial0       <= partial0;
      s1_partial1       <= partial1;
      s1_partial2       <= partial2;
      s1_addend         <= c_significand;
      s1_shift          <= align_shift;
      s1_trailing       <= c_trailing;
      s1_exponent       <= frame_exponent;
      s1_subtract       <= product_sign ^ c_sign;
      s1_sign           <= product_sign;
      s1_override       <= override;
      s1_override_value <= override_value;
    end
  end

  // ================================================================
  // Stage 2: product sum and addend alignment
  // ================================================================

  logic [47:0] product;
  logic [73:0] aligned;
  logic        addend_sticky;

  assign product = {16'd0, s1_partial0}
                 + {8'd0, s1_partial1, 8'd0}
                 + {s1_partial2, 16'd0};

  assign aligned       = {s1_addend, 50'd0} >> s1_shift;
  assign addend_sticky = (s1_addend[23]) && (s1_shift > 7'd50 + {2'd0, s1_trailing});

  // stage 2 register
  logic               s2_valid;
  logic        [47:0] s2_product;
  logic        [73:0] s2_aligned;
  logic               s2_sticky;
  logic signed [10:0] s2_exponent;
  logic               s2_subtract;
  logic               s2_sign;
  logic               s2_override;
  logic        [31:0] s2_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s2_valid          <= s1_valid;
      s2_product        <= product;
      s2_aligned        <= aligned;
      s2_sticky         <= addend_sticky;
      s2_exponent       <= s1_exponent;
      s2_subtract       <= s1_subtract;
      s2_sign           <= s1_sign;
      s2_override       <= s1_override;
      s2_override_value <= s1_override_value;
    end
  end

  // ================================================================
  // Stage 3: wide add
  // ================================================================

  // Bit 0 stands for every addend bit shifted out below the frame.
  logic [76:0] sum_x;
  logic [76:0] sum_y;
  logic [76:0] sum;

  assign sum_x = {28'd0, s2_product, 1'b0};
  assign sum_y = {2'd0, s2_aligned, s2_sticky} ^ {77{s2_subtract}};
  assign sum   = sum_x + sum_y + {76'd0, s2_subtract};

  // stage 3 register
  logic               s3_valid;
  logic        [76:0] s3_sum;
  logic signed [10:0] s3_exponent;
  logic               s3_sign;
  logic               s3_override;
  logic        [31:0] s3_override_value;

  always_ff @(posedge clk) begin
    if (en) begin
      s3_valid          <= s2_valid;
      s3_sum            <= sum;
      s3_exponent       <= s2_exponent;
      s3_sign           <= s2_sign;
      s3_override       <= s2_override;
      s3_override_value <= s2_override_value;
    end
  end

  // ================================================================
  // Stage 4: magnitude and leading zero count
  // ================================================================

  logic        negative;
  logic [75:0] magnitude;

  assign negative  = s3_sum[76];
  assign magnitude = negative ? 76'(-s3_sum) : s3_sum[75:0];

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
      s4_magnitude      <= magnitude;
      s4_leading        <= leading_zeros({magnitude, {52{1'b1}}});
      s4_zero           <= s3_sum == 77'd0;
      s4_exponent       <= s3_exponent;
      s4_sign           <= s3_sign ^ negative;
      s4_override       <= s3_override;
      s4_override_value <= s3_override_value;
    end
  end

  // ================================================================
  // Stage 5: normalize
  // ================================================================

  logic        [75:0] normalized;
  logic signed [10:0] result_exponent;

  assign normalized      = s4_magnitude << s4_leading;
  assign result_exponent = s4_exponent + 11'sd28 - $signed({4'd0, s4_leading});

  // stage 5 register
  logic               s5_valid;
  logic        [23:0] s5_mantissa;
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
      s5_mantissa       <= normalized[75:52];
      s5_guard          <= normalized[51];
      s5_sticky         <= |normalized[50:0];
      s5_exponent       <= result_exponent;
      s5_zero           <= s4_zero;
      s5_sign           <= s4_sign;
      s5_override       <= s4_override;
      s5_override_value <= s4_override_value;
    end
  end

  // ================================================================
  // Stage 6: round and pack
  // ================================================================

  logic               round_up;
  logic        [24:0] rounded;
  logic signed [10:0] final_exponent;
  logic        [31:0] result;

  assign round_up       = s5_guard & (s5_sticky | s5_mantissa[0]);
  assign rounded        = {1'b0, s5_mantissa} + {24'd0, round_up};
  assign final_exponent = s5_exponent + $signed({10'd0, rounded[24]});

  always_comb begin
    if (s5_override) begin
      result = s5_override_value;
    end else if (s5_zero || final_exponent <= 0) begin
      result = 32'd0;
    end else if (final_exponent >= 11'sd255) begin
      result = {s5_sign, 8'hFF, 23'd0};
    end else begin
      result = {s5_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      out_valid  <= s5_valid;
      out_result <= result;
    end
  end

endmodule
