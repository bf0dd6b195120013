// Carry-save adder row

module sfu_tile_csa #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] majority;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The ring works modulo 2^WIDTH, so the carry out of the top bit is dropped.
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
