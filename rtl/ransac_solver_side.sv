// ------------------------------------------------------------------
// ransac_solver_side.sv
// Solver selects, moves and format converters
// ------------------------------------------------------------------

module ransac_solver_side
  import ransac_solver_map_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // execute stage
  input  logic                x_valid,
  input  logic [3:0]          x_op,
  input  logic [7:0]          x_ext,
  input  logic                x_ctx,
  input  logic [REG_BITS-1:0] x_dst,
  input  logic [31:0]         x_a,
  input  logic [31:0]         x_b,
  input  logic [31:0]         x_c,
  input  logic [17:0]         x_field,
  input  logic [4:0]          x_field_frac,

  // results written at the end of the execute stage
  output logic                side_we,
  output logic [REG_BITS-1:0] side_dst,
  output logic [31:0]         side_result,

  // fixed-point results, written one stage later
  output logic                fix_we,
  output logic [REG_BITS-1:0] fix_dst,
  output logic [31:0]         fix_result
);

  // ================================================================
  // Routing and compare
  // ================================================================

  function automatic logic [31:0] route(input logic [1:0] code, input logic [31:0] a,
                                        input logic [31:0] b, input logic [31:0] c);
    case (code)
      2'd0:    route = a;
      2'd1:    route = b;
      2'd2:    route = c;
      default: route = 32'd0;
    endcase
  endfunction

  // subnormals compare as zero, and a NaN compares false
  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    logic [30:0] ma;
    logic [30:0] mb;
    logic        sa;
    logic        sb;
    logic        nan;
    ma  = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
    mb  = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
    sa  = a[31] && (ma != 31'd0);
    sb  = b[31] && (mb != 31'd0);
    nan = ((&a[30:23]) && (|a[22:0])) || ((&b[30:23]) && (|b[22:0]));
    if (nan) begin
      less = 1'b0;
    end else if (sa != sb) begin
      less = sa;
    end else if (sa) begin
      less = ma > mb;
    end else begin
      less = ma < mb;
    end
  endfunction

  logic [31:0] first;
  logic [31:0] second;
  logic [31:0] third;
  logic [31:0] fourth;
  logic        below;

  assign first  = route(x_ext[1:0], x_a, x_b, x_c);
  assign second = route(x_ext[3:2], x_a, x_b, x_c);
  assign third  = route(x_ext[5:4], x_a, x_b, x_c);
  assign fourth = route(x_ext[7:6], x_a, x_b, x_c);
  assign below  = less(first, second);

  // split select latch, one per context
  logic        latched_below [2];
  logic [31:0] latched_value [2];

  always_ff @(posedge clk) begin
    if (x_valid && x_op == OP_SLTA) begin
      latched_below[x_ctx] <= below;
      latched_value[x_ctx] <= third;
    end
  end

  // ================================================================
  // Field to FP32
  // ================================================================

  logic        field_sign;
  logic [17:0] field_magnitude;
  logic [4:0]  field_top;
  logic [31:0] field_value;
  logic [17:0] field_shifted;

  assign field_sign      = x_field[17];
  assign field_magnitude = field_sign ? 18'(-x_field) : x_field;

  always_comb begin
    field_top = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (field_magnitude[i]) begin
        field_top = 5'(i);
      end
    end
  end

  assign field_shifted = field_magnitude << (5'd17 - field_top);

  always_comb begin
    if (field_magnitude == 18'd0) begin
      field_value = 32'd0;
    end else begin
      field_value = {field_sign, 8'(8'd127 + 8'(field_top) - 8'(x_field_frac)),
                     field_shifted[16:0], 6'd0};
    end
  end

  // ================================================================
  // Results of the execute stage
  // ================================================================

  logic [31:0] result;
  logic        writes;

  always_comb begin
    writes = x_valid;
    case (x_op)
      OP_MOV:  result = x_a;
      OP_SELF: result = (first[30:23] != 8'hFF) ? second : third;
      OP_SLT:  result = below ? third : fourth;
      OP_SLTB: result = latched_below[x_ctx] ? latched_value[x_ctx] : first;
      OP_FLD:  result = field_value;
      OP_HFLD: result = field_value;
      OP_FLAG: result = {31'd0, x_a[30:0] != 31'd0};
      default: begin
        result = 32'd0;
        writes = 1'b0;
      end
    endcase
  end

  assign side_we     = writes;
  assign side_dst    = x_dst;
  assign side_result = result;

  // ================================================================
  // FP32 to fixed point, round to nearest even and saturate
  // ================================================================

  // formats: 0 signed Q1.14 in 16 bits, 1 signed integer in 18 bits,
  // 2 unsigned Q0.16 in 16 bits
  logic [1:0]  format;
  logic [4:0]  fraction_bits;
  logic [7:0]  exponent;
  logic        nan;
  logic        infinite;
  logic        zero;
  logic signed [9:0] scale;
  logic [23:0] significand;
  logic [25:0] kept;
  logic        round_bit;
  logic        sticky;
  logic        huge;
  logic [4:0]  right;
  logic [49:0] wide;

  assign format        = x_ext[1:0];
  assign fraction_bits = (format == 2'd0) ? 5'd14 : (format == 2'd2) ? 5'd16 : 5'd0;
  assign exponent      = x_a[30:23];
  assign nan           = (&exponent) && (|x_a[22:0]);
  assign infinite      = (&exponent) && !(|x_a[22:0]);
  assign zero          = exponent == 8'd0;
  assign significand   = {1'b1, x_a[22:0]};

  // value = significand * 2^(scale - 23) after scaling by 2^fraction_bits
  assign scale = 10'(signed'({2'b00, exponent})) - 10'sd127 + 10'(signed'({5'd0, fraction_bits}));
  assign huge  = scale > 10'sd24;

  always_comb begin
    right     = 5'd0;
    kept      = 26'd0;
    round_bit = 1'b0;
    sticky    = 1'b0;
    wide      = 50'd0;
    if (scale >= 10'sd23) begin
      kept = 26'({2'b00, significand} << (scale - 10'sd23));
    end else if (scale >= -10'sd2) begin
      right     = 5'(10'sd23 - scale);
      wide      = {significand, 26'd0} >> right;
      kept      = 26'(wide[49:26]);
      round_bit = wide[25];
      sticky    = |wide[24:0];
    end else begin
      kept      = 26'd0;
      round_bit = 1'b0;
      sticky    = 1'b1;
    end
  end

  // stage two
  logic        s_valid;
  logic [1:0]  s_format;
  logic        s_sign;
  logic        s_nan;
  logic        s_saturate;
  logic        s_zero;
  logic [25:0] s_kept;
  logic        s_round;
  logic        s_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
    end else begin
      s_valid <= x_valid && x_op == OP_FIX;
    end
  end

  always_ff @(posedge clk) begin
    s_format   <= format;
    s_sign     <= x_a[31];
    s_nan      <= nan;
    s_saturate <= infinite || (!nan && !zero && huge);
    s_zero     <= zero;
    s_kept     <= kept;
    s_round    <= round_bit;
    s_sticky   <= sticky;
    fix_dst    <= x_dst;
  end

  logic [26:0] magnitude;
  logic [26:0] high;
  logic [26:0] low_magnitude;
  logic [31:0] fixed;
  logic [17:0] positive;
  logic [17:0] negative;

  assign magnitude = {1'b0, s_kept} + 27'(s_round && (s_sticky || s_kept[0]));

  always_comb begin
    case (s_format)
      2'd0:    high = 27'd32767;
      2'd1:    high = 27'd131071;
      default: high = 27'd65535;
    endcase
  end

  assign low_magnitude = (s_format == 2'd2) ? 27'd0 : high + 27'd1;

  always_comb begin
    if (s_nan || s_zero) begin
      positive = 18'd0;
      negative = 18'd0;
    end else begin
      positive = 18'((s_saturate || magnitude > high) ? high : magnitude);
      negative = 18'((s_saturate || magnitude > low_magnitude) ? low_magnitude : magnitude);
    end
  end

  always_comb begin
    if (s_sign) begin
      fixed = 32'(18'(-negative));
    end else begin
      fixed = 32'(positive);
    end
    case (s_format)
      2'd1:    fixed = {14'd0, fixed[17:0]};
      default: fixed = {16'd0, fixed[15:0]};
    endcase
  end

  assign fix_we     = s_valid;
  assign fix_result = fixed;

endmodule
