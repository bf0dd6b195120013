// Rounding, flags and pack

module sfu_tile_round
  import sfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 control_clk,
  input  logic                 scan_en,
  input  logic                 reset,
  input  logic                 stall_q,

  // operation leaving the ring
  input  logic                 leave,
  input  logic [63:0]          product,
  input  logic [2:0]           func,
  input  logic [23:0]          truncated,
  input  logic [23:0]          divisor,
  input  logic [4:0]           tag,
  input  logic [2:0]           core,
  input  logic                 sign,
  input  logic [9:0]           exponent,
  input  logic [7:0]           special,
  input  logic                 exact,

  output logic                 round_valid,
  output logic                 res_valid,
  output logic [RES_WIDTH-1:0] res_data,
  output logic [2:0]           res_core
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  logic        round_clk;
  logic        result_clk;
  logic [9:0]  product_lead;
  logic [3:0]  product_lead_index;

  logic [63:0] value;
  logic [2:0]  round_func;
  logic [23:0] round_truncated;
  logic [23:0] round_divisor;
  logic [4:0]  round_tag;
  logic [2:0]  round_core;
  logic        round_sign;
  logic [9:0]  round_exponent;
  logic [7:0]  round_special;
  logic        round_exact;

  logic        four;
  logic [28:0] remainder;
  logic        exact_low;
  logic        exact_high;
  logic        remainder_exact;

  logic [9:0]  lead;
  logic [3:0]  lead_index;
  logic [23:0] two_pass_significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  low_or;
  logic [23:0] truncated_significand;
  logic        increment;
  logic [24:0] rounded;
  logic        carry;
  logic [22:0] significand;
  logic [10:0] biased_base;
  logic [10:0] biased_plain;
  logic [10:0] biased_carry;
  logic [10:0] biased;
  logic        overflow;
  logic        underflow;
  logic        inexact;
  logic [31:0] normal_result;
  logic [31:0] result;
  logic [4:0]  flags;

  // Find the leading one among bits 63 to 54 ahead of the rounding register, where the ring's last stage
  // leaves time. One-hot, bit 54 when none is set.
  always_comb begin
    product_lead = 10'b0;
    product_lead_index = 4'd0;
    for (int index = 0; index < 10; index++) begin
      if (product[54 + index]) begin
        product_lead = 10'b1 << index;
        product_lead_index = 4'(index);
      end
    end
    if (product_lead == 10'b0)
      product_lead[0] = 1'b1;
  end

  // rounding register
  sfu_clock_gate u_round_gate (
    .clk         (clk),
    .enable      ((leave & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    value <= product;
    lead <= product_lead;
    lead_index <= product_lead_index;
    round_func <= func;
    round_truncated <= truncated;
    round_divisor <= divisor;
    round_tag <= tag;
    round_core <= core;
    round_sign <= sign;
    round_exponent <= exponent;
    round_special <= special;
    round_exact <= exact;
  end

  // Divide and square root round by the sign of the remainder at the midpoint, which is never zero. The
  // result is exact when the remainder is -b or +b (divide, 2^-47 units), or -(4T+1) or 4T+3 (square root,
  // 2^-48 units). The test against -b adds without carries: r + b = 0 exactly when each sum bit equals the
  // OR of the bits below it.
  assign four = (round_func == FUNC_DIV) | (round_func == FUNC_SQRT);
  assign remainder = value[28:0];
  always_comb begin
    if (round_func == FUNC_DIV) begin
      exact_high = remainder == {5'b0, round_divisor};
      exact_low = (remainder ^ {5'b0, round_divisor}) == {remainder[27:0] | {4'b0, round_divisor}, 1'b0};
    end else begin
      exact_high = remainder == {3'b0, round_truncated, 2'b11};
      exact_low = ~remainder == {3'b0, round_truncated, 2'b00};
    end
  end
  assign remainder_exact = exact_high | exact_low;

  // OR of the bits below the guard bit, for each leading position
  for (genvar index = 0; index < 10; index++) begin : g_low_or
    assign low_or[index] = value[29 + index:0] != '0;
  end

  // select significand, guard and sticky for the leading position
  always_comb begin
    two_pass_significand = 24'b0;
    guard = 1'b0;
    sticky = 1'b0;
    for (int index = 0; index < 10; index++) begin
      if (lead[index]) begin
        two_pass_significand = two_pass_significand | value[54 + index -: 24];
        guard = guard | value[30 + index];
        sticky = sticky | low_or[index];
      end
    end
  end

  // round to nearest even, or by the remainder
  assign truncated_significand = four ? round_truncated : two_pass_significand;
  assign increment = four ? ~value[63] : guard & (sticky | two_pass_significand[0]);
  assign rounded = {1'b0, truncated_significand} + {24'b0, increment};
  assign carry = rounded[24] & ~four;
  assign significand = carry ? rounded[23:1] : rounded[22:0];

  // biased exponent, flush to zero and overflow to infinity
  assign biased_base = {round_exponent[9], round_exponent};
  assign biased_plain = four ? biased_base : biased_base + {7'b0, lead_index};
  assign biased_carry = biased_plain + 11'd1;
  assign biased = carry ? biased_carry : biased_plain;
  assign overflow = ~biased[10] & (biased >= 11'd255);
  assign underflow = biased[10] | (biased == 11'd0);
  assign inexact = (four ? ~remainder_exact : ~round_exact) | overflow | underflow;

  always_comb begin
    normal_result = {round_sign, biased[7:0], significand};
    if (overflow)
      normal_result = {round_sign, 8'hFF, 23'b0};
    else if (underflow)
      normal_result = {round_sign, 31'b0};
  end

  // special operands replace the result
  always_comb begin
    result = normal_result;
    flags = {2'b0, overflow, underflow, inexact};
    if (round_special[7]) begin
      flags = round_special[4:0];
      if (round_special[6])
        result = CANONICAL_NAN;
      else if (round_special[5])
        result = {round_sign, 8'hFF, 23'b0};
      else
        result = {round_sign, 31'b0};
    end
  end

  // result register, held by the stall
  sfu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((round_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      res_data <= '0;
      res_core <= 3'd0;
    end else begin
      res_data <= {flags, round_tag, result};
      res_core <= round_core;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      round_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      round_valid <= leave;
      res_valid <= round_valid;
    end
  end

endmodule
