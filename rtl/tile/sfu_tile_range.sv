// Special operands, range reduction and exponents

module sfu_tile_range
  import sfu_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        stall_q,
  input  logic        p1_valid,
  input  logic [2:0]  p1_func,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [4:0]  p1_tag,
  input  logic [2:0]  p1_core,
  input  logic [38:0] exp2_magnitude,
  input  logic        exp2_sticky,
  input  logic [4:0]  leading_zeros,

  // ring operands
  output logic [2:0]  func,
  output logic [24:0] first_operand,
  output logic [23:0] second_operand,
  output logic        subtract,

  // Result fields. The exponent is biased: the final one for divide and square root, and for the other
  // functions the one that a leading one at bit 54 of the last pass's result gives. Special is
  // {valid, nan, infinite, flags[4:0]}.
  output logic [4:0]  tag,
  output logic [2:0]  core,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [7:0]  special,
  output logic        exact
);

  localparam logic [4:0] INVALID = 5'b10000;
  localparam logic [4:0] DIVIDE_BY_ZERO = 5'b01000;
  localparam logic [4:0] OVERFLOW_FLAGS = 5'b00101;
  localparam logic [4:0] UNDERFLOW_FLAGS = 5'b00011;

  logic        gated_clk;

  logic        sign_a;
  logic [7:0]  exponent_a;
  logic [22:0] fraction_a;
  logic        zero_a;
  logic        infinite_a;
  logic        nan_a;
  logic        signaling_a;
  logic        negative_a;
  logic [23:0] significand_a;
  logic        sign_b;
  logic [7:0]  exponent_b;
  logic [22:0] fraction_b;
  logic        zero_b;
  logic        infinite_b;
  logic        nan_b;
  logic        signaling_b;
  logic [23:0] significand_b;

  logic        smaller;
  logic [24:0] dividend;
  logic [9:0]  quotient_exponent;

  logic        odd;
  logic [24:0] root_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  // even, so bit 0 is always zero
  logic [9:0]  root_exponent;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  half_exponent;

  logic [39:0] exp2_fixed;
  logic [31:0] exp2_fraction;
  logic [9:0]  exp2_integer;
  logic        exp2_exact;

  logic        upper;
  logic [9:0]  log2_integer;
  logic        log2_near;
  logic        log2_negative;
  logic [7:0]  log2_magnitude;
  logic [23:0] distance;
  logic [23:0] normalized;

  logic        special_valid;
  logic        special_nan;
  logic        special_infinite;
  logic        special_sign;
  logic [4:0]  special_flags;

  logic [24:0] next_first;
  logic [23:0] next_second;
  logic        next_subtract;
  logic        next_sign;
  logic [9:0]  next_exponent;
  logic        next_exact;

  // classify operands, subnormals as zero
  assign sign_a = a[31];
  assign exponent_a = a[30:23];
  assign fraction_a = a[22:0];
  assign zero_a = exponent_a == 8'd0;
  assign infinite_a = (exponent_a == 8'hFF) & (fraction_a == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) & (fraction_a != 23'd0);
  assign signaling_a = nan_a & ~fraction_a[22];
  assign negative_a = sign_a & ~zero_a;
  assign significand_a = zero_a ? 24'd0 : {1'b1, fraction_a};
  assign sign_b = b[31];
  assign exponent_b = b[30:23];
  assign fraction_b = b[22:0];
  assign zero_b = exponent_b == 8'd0;
  assign infinite_b = (exponent_b == 8'hFF) & (fraction_b == 23'd0);
  assign nan_b = (exponent_b == 8'hFF) & (fraction_b != 23'd0);
  assign signaling_b = nan_b & ~fraction_b[22];
  assign significand_b = zero_b ? 24'd0 : {1'b1, fraction_b};

  // divide: double the dividend when it is the smaller significand, so the quotient is in [1, 2)
  assign smaller = significand_a < significand_b;
  assign dividend = smaller ? {significand_a, 1'b0} : {1'b0, significand_a};
  assign quotient_exponent = {2'b0, exponent_a} - {2'b0, exponent_b} - {9'b0, smaller} + 10'd127;

  // square root: m' = 2m for an odd exponent, so the exponent halves exactly
  assign odd = ~exponent_a[0];
  assign root_operand = odd ? {significand_a, 1'b0} : {1'b0, significand_a};
  assign root_exponent = {2'b0, exponent_a} - 10'd127 - {9'b0, odd};
  assign half_exponent = {root_exponent[9], root_exponent[9:1]};

  // exp2: n and f of floor(a * 2^32)
  assign exp2_fixed = sign_a ? (~{1'b0, exp2_magnitude} + {39'b0, ~exp2_sticky}) : {1'b0, exp2_magnitude};
  assign exp2_fraction = exp2_fixed[31:0];
  assign exp2_integer = {{2{exp2_fixed[39]}}, exp2_fixed[39:32]};
  assign exp2_exact = (exp2_fraction == 32'd0) & ~exp2_sticky & (zero_a | (exponent_a >= 8'd127));

  // log2: m' = m/2 and n + 1 when m >= 1.5, and the distance |m' - 1| in 2^-24 units
  assign upper = fraction_a[22];
  assign log2_integer = {2'b0, exponent_a} - 10'd127 + {9'b0, upper};
  assign log2_near = log2_integer == 10'd0;
  assign log2_negative = log2_integer[9];
  assign log2_magnitude = log2_negative ? 8'(-log2_integer) : log2_integer[7:0];
  assign distance = upper ? 24'(25'h1000000 - {1'b0, significand_a}) : {fraction_a, 1'b0};

  // normalize with the leading zeros counted in the unpack stage
  assign normalized = distance << leading_zeros;

  // special operands, in priority order
  always_comb begin
    special_valid = 1'b1;
    special_nan = 1'b0;
    special_infinite = 1'b0;
    special_sign = 1'b0;
    special_flags = 5'b0;
    case (p1_func)
      FUNC_DIV: begin
        special_sign = sign_a ^ sign_b;
        if (nan_a | nan_b) begin
          special_nan = 1'b1;
          special_flags = (signaling_a | signaling_b) ? INVALID : 5'b0;
        end else if ((infinite_a & infinite_b) | (zero_a & zero_b)) begin
          special_nan = 1'b1;
          special_flags = INVALID;
        end else if (infinite_a) begin
          special_infinite = 1'b1;
        end else if (zero_b) begin
          special_infinite = 1'b1;
          special_flags = DIVIDE_BY_ZERO;
        end else if (!(zero_a | infinite_b)) begin
          special_valid = 1'b0;
        end
      end
      FUNC_SQRT: begin
        special_sign = sign_a;
        if (nan_a) begin
          special_nan = 1'b1;
          special_flags = signaling_a ? INVALID : 5'b0;
        end else if (negative_a) begin
          special_nan = 1'b1;
          special_flags = INVALID;
        end else if (infinite_a) begin
          special_infinite = 1'b1;
        end else if (!zero_a) begin
          special_valid = 1'b0;
        end
      end
      FUNC_RECIP: begin
        special_sign = sign_a;
        if (nan_a) begin
          special_nan = 1'b1;
          special_flags = signaling_a ? INVALID : 5'b0;
        end else if (zero_a) begin
          special_infinite = 1'b1;
          special_flags = DIVIDE_BY_ZERO;
        end else if (!infinite_a) begin
          special_valid = 1'b0;
        end
      end
      FUNC_RSQRT: begin
        special_sign = sign_a;
        if (nan_a) begin
          special_nan = 1'b1;
          special_flags = signaling_a ? INVALID : 5'b0;
        end else if (zero_a) begin
          special_infinite = 1'b1;
          special_flags = DIVIDE_BY_ZERO;
        end else if (negative_a) begin
          special_nan = 1'b1;
          special_flags = INVALID;
        end else if (infinite_a) begin
          special_sign = 1'b0;
        end else begin
          special_valid = 1'b0;
        end
      end
      FUNC_EXP2: begin
        if (nan_a) begin
          special_nan = 1'b1;
          special_flags = signaling_a ? INVALID : 5'b0;
        end else if (infinite_a) begin
          special_infinite = ~sign_a;
        end else if (exponent_a >= 8'd134) begin
          special_infinite = ~sign_a;
          special_flags = sign_a ? UNDERFLOW_FLAGS : OVERFLOW_FLAGS;
        end else begin
          special_valid = 1'b0;
        end
      end
      FUNC_LOG2: begin
        if (nan_a) begin
          special_nan = 1'b1;
          special_flags = signaling_a ? INVALID : 5'b0;
        end else if (zero_a) begin
          special_infinite = 1'b1;
          special_sign = 1'b1;
          special_flags = DIVIDE_BY_ZERO;
        end else if (negative_a) begin
          special_nan = 1'b1;
          special_flags = INVALID;
        end else if (infinite_a) begin
          special_infinite = 1'b1;
        end else if (!(log2_near && fraction_a == 23'd0)) begin
          special_valid = 1'b0;
        end
      end
      default: begin
        special_nan = 1'b1;
        special_flags = INVALID;
      end
    endcase
  end

  // Per-function ring operands and exponent. A two-pass result with its leading one at bit 54 + i of
  // the last pass has the biased exponent given here plus i.
  always_comb begin
    next_first = 25'd0;
    next_second = significand_a;
    next_subtract = 1'b0;
    next_sign = sign_a;
    next_exponent = 10'd245 - {2'b0, exponent_a};
    next_exact = fraction_a == 23'd0;
    case (p1_func)
      FUNC_DIV: begin
        next_first = dividend;
        next_second = significand_b;
        next_sign = sign_a ^ sign_b;
        next_exponent = quotient_exponent;
      end
      FUNC_SQRT: begin
        next_first = root_operand;
        next_sign = 1'b0;
        next_exponent = half_exponent + 10'd127;
      end
      FUNC_RSQRT: begin
        next_first = root_operand;
        next_sign = 1'b0;
        next_exponent = 10'd121 - half_exponent;
        next_exact = (fraction_a == 23'd0) & exponent_a[0];
      end
      FUNC_EXP2: begin
        next_first = {16'b0, exp2_fraction[8:0]};
        next_sign = 1'b0;
        next_exponent = exp2_integer + 10'd119;
        next_exact = exp2_exact;
      end
      FUNC_LOG2: begin
        next_first = log2_near ? {1'b0, normalized} : {1'b0, distance[22:0], 1'b0};
        next_second = {16'b0, log2_magnitude};
        next_subtract = ~log2_near & (upper ^ log2_negative);
        next_sign = log2_near ? upper : log2_negative;
        next_exponent = log2_near ? (10'd126 - {5'b0, leading_zeros}) : 10'd125;
      end
      default: begin
      end
    endcase
  end

  // second seed register, operation side
  sfu_clock_gate u_gate (
    .clk         (clk),
    .enable      ((p1_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    func <= p1_func;
    first_operand <= next_first;
    second_operand <= next_second;
    subtract <= next_subtract;
    tag <= p1_tag;
    core <= p1_core;
    sign <= special_valid ? special_sign : next_sign;
    exponent <= next_exponent;
    special <= {special_valid, special_nan, special_infinite, special_flags};
    exact <= next_exact;
  end

endmodule
