// Radix-4 Booth partial product rows

module sfu_tile_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 33,
  parameter int MULTIPLIER_WIDTH = 26,
  parameter int WIDTH = 64
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]               multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                 multiplier,
  input  logic                                        negate,
  output logic [MULTIPLIER_WIDTH/2-1:0][WIDTH-1:0]    rows,
  output logic [WIDTH-1:0]                            correction
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;

  // Each row keeps its sign as an inverted bit, and this constant restores the weights of all of them.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      if (MULTIPLICAND_WIDTH + 2 * k < WIDTH)
        total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  logic [MULTIPLIER_WIDTH:0] recoded;
  logic [DIGITS-1:0]         negative;

  // Operands are two's complement. Both negate the product: P = C - A*B.
  assign recoded = {multiplier, 1'b0};

  // select 0, A or 2A per digit, inverted for a negative digit
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic [2:0]                  triplet;
    logic                        one;
    logic                        two;
    logic [MULTIPLICAND_WIDTH:0] magnitude;
    logic [MULTIPLICAND_WIDTH:0] signed_magnitude;

    assign triplet = recoded[2*k +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[k] = triplet[2] ^ negate;
    assign magnitude = one ? {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand}
                           : (two ? {multiplicand, 1'b0} : '0);
    assign signed_magnitude = magnitude ^ {(MULTIPLICAND_WIDTH + 1){negative[k]}};
    assign rows[k] = WIDTH'({~signed_magnitude[MULTIPLICAND_WIDTH], signed_magnitude[MULTIPLICAND_WIDTH-1:0]})
                     << (2 * k);
  end

  // add one at the weight of every negative digit
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) begin
      correction[2*k] = negative[k];
    end
  end

endmodule
