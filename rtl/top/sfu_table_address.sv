// Coefficient table address

module sfu_table_address
  import sfu_pkg::*;
(
  input  logic [2:0]  func,
  input  logic [31:0] a,
  input  logic [5:0]  b_fraction,
  output logic [7:0]  address
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        in_window;
  logic        below_window;
  logic [4:0]  shift;
  /* verilator lint_off UNUSEDSIGNAL */
  // only the six bits at 2^-1 to 2^-6 are read
  logic [34:0] aligned;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] low_mask;
  logic [5:0]  fraction_top;
  logic        sticky;
  logic [5:0]  exp2_segment;
  logic [5:0]  a_fraction;
  logic [5:0]  a_root;

  assign sign = a[31];
  assign exponent = a[30:23];
  assign fraction = a[22:0];

  // Only exponents 121 to 149 put a significand bit between 2^-1 and 2^-6. Shift |a| right by 149 - e so that those
  // bits land in aligned[5:0]. Over that range the low five exponent bits give the shift directly.
  assign in_window = (exponent >= 8'd121) & (exponent <= 8'd149);
  assign below_window = (exponent != 8'd0) & (exponent <= 8'd120);
  assign shift = 5'd21 - exponent[4:0];
  assign aligned = {6'b0, 1'b1, fraction, 5'b0} >> shift;
  assign fraction_top = in_window ? aligned[5:0] : 6'b0;

  // Bits of |a| below 2^-6 are the fraction bits under the shift.
  always_comb begin
    for (int k = 0; k < 23; k++)
      low_mask[k] = 5'(k + 6) <= shift;
  end

  assign sticky = in_window ? |(fraction & low_mask) : below_window;

  // The fractional part of a negative argument is 1 - frac(|a|), whose top six bits are the complement of frac(|a|)'s,
  // plus one when nothing below them is set.
  assign exp2_segment = (fraction_top ^ {6{sign}}) + {5'b0, sign & ~sticky};

  // pick the table and segment
  assign a_fraction = a[22:17];
  assign a_root = a[23:18];

  always_comb begin
    case (func)
      FUNC_DIV:   address = {TABLE_RECIP, b_fraction};
      FUNC_SQRT:  address = {TABLE_RSQRT, a_root};
      FUNC_RECIP: address = {TABLE_RECIP, a_fraction};
      FUNC_RSQRT: address = {TABLE_RSQRT, a_root};
      FUNC_EXP2:  address = {TABLE_EXP2, exp2_segment};
      FUNC_LOG2:  address = {TABLE_LOG2, a_fraction};
      default:    address = {TABLE_RECIP, a_fraction};
    endcase
  end

endmodule
