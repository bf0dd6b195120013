// Tile output buffer

module sfu_output_buffer
  import sfu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   write,
  input  logic [RES_WIDTH+2:0]   write_word,
  input  logic                   read,

  output logic                   head_valid,
  output logic [RES_WIDTH+2:0]   head_word,
  output logic                   nearly_full
);

  localparam int DEPTH = 4;

  logic [2:0]               count;
  logic [DEPTH-1:0]         write_select;
  logic [DEPTH-1:0]         read_select;
  logic [DEPTH-1:0]         entry_clk;
  logic [RES_WIDTH+2:0]     entry [DEPTH];

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & write_select[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [RES_WIDTH+2:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= write_word;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= count + {2'b0, write} - {2'b0, read};
      if (write)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (read)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  assign head_valid = count != 3'd0;
  always_comb begin
    head_word = '0;
    for (int i = 0; i < DEPTH; i++)
      head_word = head_word | ({(RES_WIDTH+3){read_select[i]}} & entry[i]);
  end

  assign nearly_full = count >= 3'd3;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has arrived. Gate-level runs start every flip-flop at a random value, and the
  // reset input is itself a register output.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (reset) checks_on <= 1'b1;

  // The stall must keep the buffer from overflowing.
  buffer_no_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(write && !read && count == 3'(DEPTH)));
`endif

endmodule
