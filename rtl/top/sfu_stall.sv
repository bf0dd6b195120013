// Global stall

module sfu_stall
  import sfu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [TILES-1:0] stays_full,
  input  logic [TILES-1:0] fills_on_write,
  input  logic [TILES-1:0] result_valid,

  output logic             stall_next,
  output logic             stall_q
);

  logic             hold;
  logic [TILES-1:0] fill;

  // Set the stall when any output buffer holds three or more entries after this edge, not counting this cycle's read.
  // The tile results leave their registers late in the cycle, so each enters through one AND-OR level at the end. The
  // unit stands alone so that synthesis keeps that level next to the output.
  assign hold = ~reset & (|stays_full);
  assign fill = fills_on_write & {TILES{~reset & ~stall_q}};
  assign stall_next = hold | (|(fill & result_valid));

  always_ff @(posedge clk) begin
    if (reset)
      stall_q <= 1'b0;
    else
      stall_q <= stall_next;
  end

endmodule
