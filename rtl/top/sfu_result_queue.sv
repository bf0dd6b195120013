// Core result queue

module sfu_result_queue
  import sfu_pkg::*;
#(
  parameter logic [2:0] CORE = 3'd0
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           reset_next,
  input  logic                           scan_en,

  // heads of the tile output buffers
  input  logic [TILES-1:0]               buffer_valid,
  input  logic [TILES-1:0][2:0]          buffer_core,
  input  logic [TILES-1:0][RES_WIDTH-1:0] buffer_data,
  output logic [TILES-1:0]               buffer_take,

  // credits
  input  logic                           grant,
  output logic                           credit_available,
  output logic                           credits_home,

  // result port
  output logic                           res_valid,
  output logic [RES_WIDTH-1:0]           res_data,
  input  logic                           res_ready
);

  // The queue holds as many results as the core has credits, in the port register and eleven entries behind it.
  localparam int CREDITS = 12;
  localparam int DEPTH = CREDITS - 1;

  logic [2:0]               arbiter_pointer;
  logic [TILES-1:0]         requesting;
  logic [TILES-1:0]         upper;
  logic [TILES-1:0]         candidates;
  logic [TILES-1:0]         pick;
  logic [2:0]               pick_index;
  logic                     arrive;
  logic [RES_WIDTH-1:0]     arrival;

  logic                     pop;
  logic [3:0]               count;
  logic [DEPTH-1:0]         write_select;
  logic [DEPTH-1:0]         read_select;
  logic [RES_WIDTH-1:0]     next_head;
  logic                     empty;
  logic                     push;
  logic                     shift;
  logic                     head_load;
  logic [DEPTH-1:0]         entry_clk;
  logic [RES_WIDTH-1:0]     entry [DEPTH];
  logic                     head_clk;

  logic [3:0]               credits;
  logic                     returned;

  // Pick one buffer head for this core a cycle, round robin from the pointer.
  always_comb begin
    for (int j = 0; j < TILES; j++) begin
      requesting[j] = buffer_valid[j] & (buffer_core[j] == CORE);
      upper[j] = requesting[j] & (3'(j) >= arbiter_pointer);
    end
  end

  assign candidates = (|upper) ? upper : requesting;

  always_comb begin
    logic seen;
    seen = 1'b0;
    pick_index = 3'd0;
    for (int j = 0; j < TILES; j++) begin
      pick[j] = candidates[j] & ~seen;
      seen = seen | candidates[j];
      pick_index = pick_index | ({3{pick[j]}} & 3'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      arbiter_pointer <= 3'd0;
    else if (|pick)
      arbiter_pointer <= pick_index + 3'd1;
  end

  assign buffer_take = pick;
  assign arrive = |pick;

  always_comb begin
    arrival = '0;
    for (int j = 0; j < TILES; j++)
      arrival = arrival | ({RES_WIDTH{pick[j]}} & buffer_data[j]);
  end

  // An arrival goes straight to the port register when that is free or leaving and nothing waits ahead of it.
  assign pop = res_valid & res_ready;
  assign empty = count == 4'd0;
  assign push = arrive & res_valid & ~(pop & empty);
  assign shift = pop & ~empty;
  assign head_load = (~res_valid | pop) & (arrive | ~empty);

  // queue entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sfu_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select[i]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [RES_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= arrival;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'd0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      count <= count + {3'b0, push} - {3'b0, shift};
      if (push)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (shift)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // port register
  sfu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_comb begin
    next_head = {RES_WIDTH{empty}} & arrival;
    for (int i = 0; i < DEPTH; i++)
      next_head = next_head | ({RES_WIDTH{read_select[i] & ~empty}} & entry[i]);
  end

  always_ff @(posedge head_clk) begin
    res_data <= next_head;
  end

  // Clear valid one edge ahead of the reset, so that it is low in every reset cycle.
  always_ff @(posedge clk) begin
    if (reset_next)
      res_valid <= 1'b0;
    else if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= (res_valid & ~pop) | arrive | ~empty;
  end

  // Take a credit at the grant, and return it one cycle after the port accepts a result.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'(CREDITS);
      returned <= 1'b0;
      credit_available <= 1'b1;
    end else begin
      credits <= credits - {3'b0, grant} + {3'b0, returned};
      returned <= pop;
      credit_available <= ~((credits == 4'd0) & ~returned) & ~((credits == 4'd1) & ~returned & grant);
    end
  end

  assign credits_home = credits == 4'(CREDITS);

endmodule
