// Dispatch lane

module sfu_lane
  import sfu_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // grant from the request network
  input  logic                  grant,
  input  logic [LANE_COEFF-1:0] grant_operation,
  input  logic [7:0]            grant_address,

  // coefficient window
  input  logic                  window_access,
  input  logic                  window_write,
  input  logic [7:0]            window_address,
  input  logic [63:0]           window_data,
  output logic [63:0]           read_data,

  // oldest operation of the lane, offered to assignment
  output logic                  candidate_valid,
  output logic                  candidate_waiting,
  output logic [LANE_WIDTH-1:0] candidate_word,
  input  logic                  take,

  output logic                  lane_free
);

  logic                  operation_clk;
  logic                  operation_valid;
  logic [LANE_COEFF-1:0] operation;
  logic [LANE_WIDTH-1:0] fresh_word;
  logic [1:0]            spare_clk;
  logic [1:0]            spare_valid;
  logic [1:0]            spare_next_valid;
  logic [1:0]            spare_write;
  logic [1:0]            spare_head;
  logic                  oldest;
  logic                  waiting;
  logic                  spare_pop;
  logic                  spare_push;
  logic                  write_index;
  logic [LANE_WIDTH-1:0] spare [2];

  // lane register
  sfu_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (grant | reset),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    operation <= grant_operation;
  end

  always_ff @(posedge clk) begin
    if (reset)
      operation_valid <= 1'b0;
    else
      operation_valid <= grant;
  end

  // The table address goes to the SRAM on the grant's own edge, so the word arrives with the lane register. The window
  // owns the SRAM only in cycles in which the network grants nothing to this lane.
  sfu_coeff_sram u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  ((grant | window_access) & ~reset),
    .write_enable (window_access & window_write & ~reset),
    .address      (window_access ? window_address : grant_address),
    .write_data   (window_data),
    .read_data    (read_data)
  );

  assign fresh_word = {read_data, operation};

  // The two spare entries form a small queue, oldest first, ahead of the lane register. Whatever assignment does not
  // take is captured there, stall or not, because the SRAM word is on the output for this cycle only.
  assign waiting = |spare_valid;
  assign spare_head[0] = spare_valid[0] & ~oldest;
  assign spare_head[1] = spare_valid[1] & oldest;

  // offer the oldest operation
  assign candidate_valid = waiting | operation_valid;
  assign candidate_waiting = waiting;
  assign candidate_word = ({LANE_WIDTH{spare_head[0]}} & spare[0]) | ({LANE_WIDTH{spare_head[1]}} & spare[1])
                          | ({LANE_WIDTH{~waiting}} & fresh_word);

  // With one entry held, the pointer marks it, and a new one goes into the other entry.
  assign spare_pop = take & waiting;
  assign spare_push = operation_valid & ~(take & ~waiting);
  assign write_index = waiting ? ~oldest : oldest;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      spare_write[i] = spare_push & (write_index == 1'(i));
      spare_next_valid[i] = (spare_valid[i] & ~(spare_pop & (oldest == 1'(i)))) | spare_write[i];
    end
  end

  // spare entries
  for (genvar i = 0; i < 2; i++) begin : g_spare
    sfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_write[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[i])
    );

    logic [LANE_WIDTH-1:0] stored;

    always_ff @(posedge spare_clk[i]) begin
      stored <= fresh_word;
    end

    assign spare[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 2'b00;
      oldest <= 1'b0;
    end else begin
      spare_valid <= spare_next_valid;
      if (spare_pop)
        oldest <= ~oldest;
    end
  end

  // A held operation stops grants from the next cycle on. The one granted meanwhile still finds the second entry.
  always_ff @(posedge clk) begin
    if (reset)
      lane_free <= 1'b1;
    else
      lane_free <= ~|spare_next_valid;
  end

`ifndef SYNTHESIS
  // Hold the checks off until the reset has arrived. Gate-level runs start every flip-flop at a random value, and the
  // reset input is itself a register output.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) if (reset) checks_on <= 1'b1;

  // Every granted operation must find a place, and grants follow lane_free.
  spare_no_overflow: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(spare_push && (&spare_valid) && !spare_pop));
  grant_when_free: assert property (@(posedge clk) disable iff (reset || !checks_on)
    !(grant && !lane_free));
`endif

endmodule
