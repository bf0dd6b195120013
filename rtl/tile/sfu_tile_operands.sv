// Ring operand selection

module sfu_tile_operands
  import sfu_pkg::*;
(
  input  logic [10:0] mode,
  input  logic [63:0] previous,
  input  logic [24:0] first_operand,
  input  logic [23:0] second_operand,
  input  logic [31:0] seed,
  input  logic        subtract,
  output logic [32:0] multiplicand,
  output logic [25:0] multiplier,
  output logic [63:0] addend,
  output logic        negate
);

  // one-hot pass modes, as sfu_tile_ring sets them
  localparam int RECIP_ERROR = 0;
  localparam int RECIP_REFINE = 1;
  localparam int DIV_QUOTIENT = 2;
  localparam int DIV_REMAINDER = 3;
  localparam int ROOT_ERROR = 4;
  localparam int ROOT_REFINE = 5;
  localparam int SQRT_ROOT = 6;
  localparam int SQRT_REMAINDER = 7;
  localparam int EXP2_TAIL = 8;
  localparam int EXP2_SCALE = 9;
  localparam int LOG2 = 10;

  // ln 2 rounded to 32 fraction bits
  localparam logic [31:0] LN2 = 32'hB17217F8;

  // one in the error terms of the first Newton pass, at 2^-55
  localparam logic [63:0] ONE = 64'h0080000000000000;

  logic [32:0] a_value [11];
  logic [25:0] b_value [11];
  logic [63:0] c_value [11];
  logic [10:0] subtracts;

  // operands of each pass mode, with the value the pass forms

  // e = 1 - m*y
  assign a_value[RECIP_ERROR] = {1'b0, seed};
  assign b_value[RECIP_ERROR] = {2'b0, second_operand};
  assign c_value[RECIP_ERROR] = ONE;

  // y1 = y + y*e
  assign a_value[RECIP_REFINE] = {9'b0, seed[31:8]};
  assign b_value[RECIP_REFINE] = previous[41:16];
  assign c_value[RECIP_REFINE] = {1'b0, seed, 31'b0};

  // q = a*y1
  assign a_value[DIV_QUOTIENT] = {1'b0, previous[63:32]};
  assign b_value[DIV_QUOTIENT] = {1'b0, first_operand};
  assign c_value[DIV_QUOTIENT] = 64'b0;

  // r = a - b*(q + half ulp)
  assign a_value[DIV_REMAINDER] = {9'b0, second_operand};
  assign b_value[DIV_REMAINDER] = {1'b0, previous[54:31], 1'b1};
  assign c_value[DIV_REMAINDER] = {15'b0, first_operand, 24'b0};

  // e = 1 - m'*y^2, with y^2 from the seed unit
  assign a_value[ROOT_ERROR] = {1'b0, previous[31:0]};
  assign b_value[ROOT_ERROR] = {1'b0, first_operand};
  assign c_value[ROOT_ERROR] = ONE;

  // y1 = y + (y/2)*e
  assign a_value[ROOT_REFINE] = previous[44:12];
  assign b_value[ROOT_REFINE] = {10'b0, seed[31:16]};
  assign c_value[ROOT_REFINE] = {4'b0, seed[31:16], 44'b0};

  // s = m'*y1
  assign a_value[SQRT_ROOT] = {1'b0, previous[60:29]};
  assign b_value[SQRT_ROOT] = {1'b0, first_operand};
  assign c_value[SQRT_ROOT] = 64'b0;

  // r = m' - (s + half ulp)^2
  assign a_value[SQRT_REMAINDER] = {8'b0, previous[54:31], 1'b1};
  assign b_value[SQRT_REMAINDER] = {1'b0, previous[54:31], 1'b1};
  assign c_value[SQRT_REMAINDER] = {14'b0, first_operand, 25'b0};

  // t = f_lo * ln 2
  assign a_value[EXP2_TAIL] = {1'b0, LN2};
  assign b_value[EXP2_TAIL] = {17'b0, first_operand[8:0]};
  assign c_value[EXP2_TAIL] = 64'b0;

  // y1 = y + y*t
  assign a_value[EXP2_SCALE] = {9'b0, seed[31:8]};
  assign b_value[EXP2_SCALE] = {10'b0, previous[40:25]};
  assign c_value[EXP2_SCALE] = {1'b0, seed, 31'b0};

  // log2: |n| + p or |n| - p, the same in both passes
  assign a_value[LOG2] = {1'b0, seed};
  assign b_value[LOG2] = {2'b0, first_operand[23:0]};
  assign c_value[LOG2] = {second_operand[7:0], 56'b0};

  // passes that subtract the product
  always_comb begin
    subtracts = 11'b0;
    subtracts[RECIP_ERROR] = 1'b1;
    subtracts[DIV_REMAINDER] = 1'b1;
    subtracts[ROOT_ERROR] = 1'b1;
    subtracts[SQRT_REMAINDER] = 1'b1;
    subtracts[LOG2] = subtract;
  end

  // select by the one-hot mode
  always_comb begin
    multiplicand = 33'b0;
    multiplier = 26'b0;
    addend = 64'b0;
    for (int index = 0; index < 11; index++) begin
      multiplicand = multiplicand | ({33{mode[index]}} & a_value[index]);
      multiplier = multiplier | ({26{mode[index]}} & b_value[index]);
      addend = addend | ({64{mode[index]}} & c_value[index]);
    end
  end

  assign negate = (mode & subtracts) != 11'b0;

endmodule
