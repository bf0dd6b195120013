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
  output logic                   stays_full,
  output logic                   fills_on_write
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

  // Report whether the buffer holds three or more entries after this edge, counting the tile's write but not this
  // cycle's read. The read comes from the core arbiters and the write arrives late, so neither can reach the stall
  // ports in time. Leaving the read out can only set the stall a cycle early.
  assign stays_full = count >= 3'd3;
  assign fills_on_write = count == 3'd2;

endmodule
