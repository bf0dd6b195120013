// Global stall

module sfu_stall
  import sfu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  input  logic [TILES-1:0] nearly_full,

  output logic             stall_next,
  output logic             stall_q
);

  // Set the stall from the buffer counts alone, so the tiles' late results stay out of the broadcast path. One more
  // result can be written after the decision, which the fourth entry absorbs.
  assign stall_next = ~reset & (|nearly_full);

  always_ff @(posedge clk) begin
    if (reset)
      stall_q <= 1'b0;
    else
      stall_q <= stall_next;
  end

endmodule
