// Unpack and segment remainder

module sfu_tile_unpack
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  stall_q,
  input  logic                  in_valid,
  input  logic [LANE_WIDTH-1:0] lane,

  // seed polynomial inputs
  output logic [1:0]            table_number,
  output logic [16:0]           remainder,
  output logic [28:0]           constant_term,
  output logic [21:0]           linear_term,
  output logic [12:0]           square_term,

  // operation, for range reduction in the next stage
  output logic [2:0]            func,
  output logic [31:0]           operand_a,
  output logic [31:0]           operand_b,
  output logic [4:0]            tag,
  output logic [2:0]            core,
  output logic [38:0]           exp2_magnitude,
  output logic                  exp2_sticky,

  // short rsqrt seed, and the leading zeros of log2's distance |m' - 1|
  output logic [15:0]           root_seed,
  output logic [4:0]            log2_zeros
);

  logic        gated_clk;

  logic [31:0] a;
  logic [31:0] b;
  logic [2:0]  lane_func;
  logic [63:0] coeff;
  logic [7:0]  exponent_a;
  logic [23:0] significand_a;

  logic [5:0]  shift;
  logic        far;
  logic [77:0] wide;
  logic [38:0] magnitude;
  logic        sticky;
  logic        carry_in;
  logic [16:0] exp2_remainder;

  logic [26:0] root_product;
  /* verilator lint_off UNUSEDSIGNAL */
  // the short seed keeps bits 32 to 17
  logic [32:0] root_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] distance;
  logic [4:0]  leading_zeros;

  logic [1:0]  next_table;
  logic [16:0] next_remainder;

  assign a = lane[LANE_A +: 32];
  assign b = lane[LANE_B +: 32];
  assign lane_func = lane[LANE_FUNC +: 3];
  assign coeff = lane[LANE_COEFF +: 64];
  assign exponent_a = a[30:23];
  assign significand_a = (exponent_a == 8'd0) ? 24'd0 : {1'b1, a[22:0]};

  // exp2: |a| * 2^32 truncated, 7 integer and 32 fraction bits, and whether bits fell off below 2^-32
  assign shift = 6'(8'd133 - exponent_a);
  assign far = exponent_a < 8'd95;
  assign wide = {significand_a, 15'b0, 39'b0} >> shift;
  assign magnitude = far ? 39'd0 : wide[77:39];
  assign sticky = far ? (significand_a != 24'd0) : (wide[38:0] != 39'd0);

  // floor(a * 2^32) is the complement plus one for a negative argument, unless bits fell off
  assign carry_in = ~sticky & (magnitude[8:0] == 9'd0);
  assign exp2_remainder = a[31] ? (~magnitude[25:9] + {16'b0, carry_in}) : magnitude[25:9];

  // Short seed for rsqrt and square root, from c1 cut to 14 bits and the remainder a[17:1] cut to 13, in
  // 2^-15 units. Its operands are plain lane bits, so it is formed here, a stage ahead of the full seed.
  assign root_product = coeff[34:21] * a[17:5];
  assign root_total = {1'b1, coeff[63:35], 3'b001} - {6'b0, root_product};

  // log2: leading zeros of |m' - 1| in 2^-24 units, with m' = m/2 when m >= 1.5
  assign distance = a[22] ? 24'(25'h1000000 - {1'b0, significand_a}) : {a[22:0], 1'b0};

  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (distance[bit_index])
        leading_zeros = 5'(23 - bit_index);
    end
  end

  // table and remainder below the segment
  always_comb begin
    case (lane_func)
      FUNC_DIV: begin
        next_table = TABLE_RECIP;
        next_remainder = b[16:0];
      end
      FUNC_SQRT,
      FUNC_RSQRT: begin
        next_table = TABLE_RSQRT;
        next_remainder = a[17:1];
      end
      FUNC_EXP2: begin
        next_table = TABLE_EXP2;
        next_remainder = exp2_remainder;
      end
      FUNC_LOG2: begin
        next_table = TABLE_LOG2;
        next_remainder = a[16:0];
      end
      default: begin
        next_table = TABLE_RECIP;
        next_remainder = a[16:0];
      end
    endcase
  end

  // first seed register
  sfu_clock_gate u_gate (
    .clk         (clk),
    .enable      ((in_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    table_number <= next_table;
    remainder <= next_remainder;
    constant_term <= coeff[63:35];
    linear_term <= coeff[34:13];
    square_term <= coeff[12:0];
    func <= lane_func;
    operand_a <= a;
    operand_b <= b;
    tag <= lane[LANE_TAG +: 5];
    core <= lane[LANE_CORE +: 3];
    exp2_magnitude <= magnitude;
    exp2_sticky <= sticky;
    root_seed <= root_total[32:17];
    log2_zeros <= leading_zeros;
  end

endmodule
