// Seed polynomial

module sfu_tile_seed
  import sfu_pkg::*;
#(
  parameter int SIDE_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  stall_q,

  // first seed register
  input  logic                  p1_valid,
  input  logic [1:0]            table_number,
  input  logic [16:0]           remainder,
  input  logic [28:0]           constant_term,
  input  logic [21:0]           linear_term,
  input  logic [12:0]           square_term,
  input  logic [15:0]           root_seed,

  // operation side from the second seed register, and its copy in the third
  input  logic                  p2_valid,
  input  logic [SIDE_WIDTH-1:0] p2_side,
  output logic [SIDE_WIDTH-1:0] p3_side,

  // y rounded to 32 bits (the short seed in the top half for rsqrt and square root), and its square
  output logic [31:0]           seed,
  output logic [31:0]           seed_square
);

  logic        p2_clk;
  logic        p3_clk;

  logic [22:0]      linear_coefficient;
  logic [8:0][45:0] linear_rows;
  logic [45:0]      linear_correction;
  logic [10:0][60:0] linear_terms;
  logic [7:0][60:0] linear_level1;
  logic [5:0][60:0] linear_level2;
  logic [3:0][60:0] linear_level3;
  logic [2:0][60:0] linear_level4;
  logic [60:0] linear_sum;
  logic [60:0] linear_carry;
  logic [33:0] square;
  logic [15:0] square_coefficient;

  logic [1:0]  p2_table;
  logic [33:0] p2_square;
  logic [60:0] p2_linear_sum;
  logic [60:0] p2_linear_carry;
  logic [15:0] p2_coefficient;
  logic [15:0] p2_root;
  logic [31:0] root_square;
  logic [8:0][60:0] square_rows;
  logic [60:0] square_correction;
  logic [11:0][60:0] square_terms;
  logic [7:0][60:0] level1;
  logic [5:0][60:0] level2;
  logic [3:0][60:0] level3;
  logic [2:0][60:0] level4;
  logic [60:0] row_sum;
  logic [60:0] row_carry;

  logic        p3_root_table;
  logic [15:0] p3_root;
  logic [60:0] p3_sum;
  logic [60:0] p3_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  // bits below 2^-31 are rounded off by the constant's bit 28
  logic [60:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // Linear part c0 + c1*t with the rounding constant, exact at 2^-60, in carry-save form. c1 is scaled by 2^-27
  // except for log2 (2^-28), and subtracted except for exp2.
  assign linear_coefficient = (table_number == TABLE_LOG2) ? {1'b0, linear_term} : {linear_term, 1'b0};

  sfu_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (24),
    .MULTIPLIER_WIDTH   (18),
    .WIDTH              (46)
  ) u_linear_rows (
    .multiplicand ({1'b0, linear_coefficient}),
    .multiplier   ({1'b0, remainder}),
    .negate       (table_number != TABLE_EXP2),
    .rows         (linear_rows),
    .correction   (linear_correction)
  );

  for (genvar i = 0; i < 9; i++) begin : g_linear_terms
    assign linear_terms[i] = {linear_rows[i], 15'b0};
  end

  assign linear_terms[9] = {linear_correction, 15'b0};
  assign linear_terms[10] = {1'b1, constant_term, 3'b001, 28'b0};

  // compress eleven rows to two
  for (genvar i = 0; i < 3; i++) begin : g_linear_level1
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (linear_terms[3*i]),
      .b     (linear_terms[3*i+1]),
      .c     (linear_terms[3*i+2]),
      .sum   (linear_level1[2*i]),
      .carry (linear_level1[2*i+1])
    );
  end

  assign linear_level1[6] = linear_terms[9];
  assign linear_level1[7] = linear_terms[10];

  for (genvar i = 0; i < 2; i++) begin : g_linear_level2
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (linear_level1[3*i]),
      .b     (linear_level1[3*i+1]),
      .c     (linear_level1[3*i+2]),
      .sum   (linear_level2[2*i]),
      .carry (linear_level2[2*i+1])
    );
  end

  assign linear_level2[4] = linear_level1[6];
  assign linear_level2[5] = linear_level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_linear_level3
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (linear_level2[3*i]),
      .b     (linear_level2[3*i+1]),
      .c     (linear_level2[3*i+2]),
      .sum   (linear_level3[2*i]),
      .carry (linear_level3[2*i+1])
    );
  end

  sfu_tile_csa #(
    .WIDTH (61)
  ) u_linear_level4 (
    .a     (linear_level3[0]),
    .b     (linear_level3[1]),
    .c     (linear_level3[2]),
    .sum   (linear_level4[0]),
    .carry (linear_level4[1])
  );

  assign linear_level4[2] = linear_level3[3];

  sfu_tile_csa #(
    .WIDTH (61)
  ) u_linear_level5 (
    .a     (linear_level4[0]),
    .b     (linear_level4[1]),
    .c     (linear_level4[2]),
    .sum   (linear_sum),
    .carry (linear_carry)
  );

  assign square = remainder * remainder;

  // align c2 per table: reciprocal 2^-24, rsqrt 2^-23, exp2 and log2 2^-26
  always_comb begin
    case (table_number)
      TABLE_RECIP: square_coefficient = {1'b0, square_term, 2'b0};
      TABLE_RSQRT: square_coefficient = {square_term, 3'b0};
      default:     square_coefficient = {3'b0, square_term};
    endcase
  end

  // second seed register
  sfu_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      ((p1_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_table <= table_number;
    p2_square <= square;
    p2_linear_sum <= linear_sum;
    p2_linear_carry <= linear_carry;
    p2_coefficient <= square_coefficient;
    p2_root <= root_seed;
  end

  // square the short seed
  assign root_square = p2_root * p2_root;

  // square term c2*t^2 added to the linear part
  sfu_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (35),
    .MULTIPLIER_WIDTH   (18),
    .WIDTH              (61)
  ) u_square_rows (
    .multiplicand ({1'b0, p2_square}),
    .multiplier   ({2'b0, p2_coefficient}),
    .negate       (1'b0),
    .rows         (square_rows),
    .correction   (square_correction)
  );

  for (genvar i = 0; i < 9; i++) begin : g_square_terms
    assign square_terms[i] = square_rows[i];
  end

  assign square_terms[9] = square_correction;
  assign square_terms[10] = p2_linear_sum;
  assign square_terms[11] = p2_linear_carry;

  // compress twelve rows to two
  for (genvar i = 0; i < 4; i++) begin : g_level1
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (square_terms[3*i]),
      .b     (square_terms[3*i+1]),
      .c     (square_terms[3*i+2]),
      .sum   (level1[2*i]),
      .carry (level1[2*i+1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (level1[3*i]),
      .b     (level1[3*i+1]),
      .c     (level1[3*i+2]),
      .sum   (level2[2*i]),
      .carry (level2[2*i+1])
    );
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    sfu_tile_csa #(
      .WIDTH (61)
    ) u_csa (
      .a     (level2[3*i]),
      .b     (level2[3*i+1]),
      .c     (level2[3*i+2]),
      .sum   (level3[2*i]),
      .carry (level3[2*i+1])
    );
  end

  sfu_tile_csa #(
    .WIDTH (61)
  ) u_level4 (
    .a     (level3[0]),
    .b     (level3[1]),
    .c     (level3[2]),
    .sum   (level4[0]),
    .carry (level4[1])
  );

  assign level4[2] = level3[3];

  sfu_tile_csa #(
    .WIDTH (61)
  ) u_level5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (row_sum),
    .carry (row_carry)
  );

  // third seed register
  sfu_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      ((p2_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_root_table <= p2_table == TABLE_RSQRT;
    p3_root <= p2_root;
    p3_sum <= row_sum;
    p3_carry <= row_carry;
    seed_square <= root_square;
    p3_side <= p2_side;
  end

  // carry-propagate add on the way into the ring; rsqrt and square root use the short seed
  assign total = p3_sum + p3_carry;
  assign seed = p3_root_table ? {p3_root, 16'b0} : total[60:29];

endmodule
