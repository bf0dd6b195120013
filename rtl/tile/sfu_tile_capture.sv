// Select capture and input register

module sfu_tile_capture
  import sfu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  scan_en,
  input  logic                  reset,
  input  logic                  stall_q,
  input  logic [BUS_WIDTH-1:0]  disp_data,
  input  logic [2:0]            disp_sel,
  output logic                  in_valid,
  output logic [LANE_WIDTH-1:0] lane
);

  logic                  valid_clk;
  logic                  data_clk;
  logic [LANE_WIDTH-1:0] selected;

  // Only the lane select sits in front of the input register, because the bus arrives late in the cycle.
  assign selected = disp_data[disp_sel[1:0] * LANE_WIDTH +: LANE_WIDTH];

  // The stall holds the capture too, so a select that the stall catches is taken at the next unstalled edge.
  sfu_clock_gate u_valid_gate (
    .clk         (core_clk),
    .enable      (((disp_sel[2] | in_valid) & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  sfu_clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      ((disp_sel[2] & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset)
      in_valid <= 1'b0;
    else
      in_valid <= disp_sel[2];
  end

  always_ff @(posedge data_clk) begin
    lane <= selected;
  end

endmodule
