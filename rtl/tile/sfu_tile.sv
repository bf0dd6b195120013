// Huaraz-SFU tile

module sfu_tile
  import sfu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,

  // dispatch bus, shared by all tiles
  input  logic [BUS_WIDTH-1:0] disp_data,
  input  logic [2:0]           disp_sel,
  input  logic                 stall,
  output logic                 slot_free,

  // result
  output logic                 res_valid,
  output logic [RES_WIDTH-1:0] res_data,
  output logic [2:0]           res_core,

  // scan
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic [TILE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0] scan_out
);

  localparam int RESULT_WIDTH = 28;
  localparam int SIDE_WIDTH = 3 + 25 + 24 + 1 + RESULT_WIDTH;

  logic                    rst_n_q;
  logic                    reset;
  logic                    stall_q;
  logic                    busy;
  logic                    root_clk;
  logic                    control_clk;

  logic                    in_valid;
  logic [LANE_WIDTH-1:0]   lane;

  logic                    p1_valid;
  logic                    p2_valid;
  logic                    p3_valid;
  logic [1:0]              table_number;
  logic [16:0]             remainder;
  logic [28:0]             constant_term;
  logic [21:0]             linear_term;
  logic [12:0]             square_term;
  logic [2:0]              p1_func;
  logic [31:0]             p1_a;
  logic [31:0]             p1_b;
  logic [4:0]              p1_tag;
  logic [2:0]              p1_core;
  logic [38:0]             exp2_magnitude;
  logic                    exp2_sticky;
  logic [15:0]             root_seed;
  logic [4:0]              log2_zeros;

  logic [2:0]              p2_func;
  logic [24:0]             p2_first;
  logic [23:0]             p2_second;
  logic                    p2_subtract;
  logic [4:0]              p2_tag;
  logic [2:0]              p2_core;
  logic                    p2_sign;
  logic [9:0]              p2_exponent;
  logic [7:0]              p2_special;
  logic                    p2_exact;
  logic [SIDE_WIDTH-1:0]   p2_side;
  logic [SIDE_WIDTH-1:0]   p3_side;
  logic [31:0]             seed;
  logic [31:0]             seed_square;

  logic [2:0]              p3_func;
  logic [24:0]             p3_first;
  logic [23:0]             p3_second;
  logic                    p3_subtract;
  logic [RESULT_WIDTH-1:0] p3_result;

  logic                    ring_busy;
  logic                    leave;
  logic [63:0]             product;
  logic [2:0]              leave_func;
  logic [23:0]             leave_truncated;
  logic [23:0]             leave_second;
  logic [RESULT_WIDTH-1:0] leave_result;
  logic                    round_valid;

  // reset and stall registers, on the free clock
  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge core_clk) begin
    if (reset)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  // select capture, outside the root gate
  sfu_tile_capture u_capture (
    .core_clk  (core_clk),
    .scan_en   (scan_en),
    .reset     (reset),
    .stall_q   (stall_q),
    .disp_data (disp_data),
    .disp_sel  (disp_sel),
    .in_valid  (in_valid),
    .lane      (lane)
  );

  // The root gate opens only while a register of the tile holds an op, and its enable comes from registers
  // alone because the gate is clocked ahead of the flip-flops.
  assign busy = in_valid | p1_valid | p2_valid | p3_valid | ring_busy | round_valid | res_valid;

  sfu_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  // Valid bits, pass counters and slot_free tick on every unstalled cycle.
  sfu_clock_gate u_control_gate (
    .clk         (root_clk),
    .enable      (~stall_q | reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
    end
  end

  // unpack and segment remainder
  sfu_tile_unpack u_unpack (
    .clk            (root_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .stall_q        (stall_q),
    .in_valid       (in_valid),
    .lane           (lane),
    .table_number   (table_number),
    .remainder      (remainder),
    .constant_term  (constant_term),
    .linear_term    (linear_term),
    .square_term    (square_term),
    .func           (p1_func),
    .operand_a      (p1_a),
    .operand_b      (p1_b),
    .tag            (p1_tag),
    .core           (p1_core),
    .exp2_magnitude (exp2_magnitude),
    .exp2_sticky    (exp2_sticky),
    .root_seed      (root_seed),
    .log2_zeros     (log2_zeros)
  );

  // special operands, range reduction and exponents
  sfu_tile_range u_range (
    .clk            (root_clk),
    .scan_en        (scan_en),
    .reset          (reset),
    .stall_q        (stall_q),
    .p1_valid       (p1_valid),
    .p1_func        (p1_func),
    .a              (p1_a),
    .b              (p1_b),
    .p1_tag         (p1_tag),
    .p1_core        (p1_core),
    .exp2_magnitude (exp2_magnitude),
    .exp2_sticky    (exp2_sticky),
    .leading_zeros  (log2_zeros),
    .func           (p2_func),
    .first_operand  (p2_first),
    .second_operand (p2_second),
    .subtract       (p2_subtract),
    .tag            (p2_tag),
    .core           (p2_core),
    .sign           (p2_sign),
    .exponent       (p2_exponent),
    .special        (p2_special),
    .exact          (p2_exact)
  );

  assign p2_side = {p2_func, p2_first, p2_second, p2_subtract,
                    p2_tag, p2_core, p2_sign, p2_exponent, p2_special, p2_exact};

  // seed polynomial
  sfu_tile_seed #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_seed (
    .clk           (root_clk),
    .scan_en       (scan_en),
    .reset         (reset),
    .stall_q       (stall_q),
    .p1_valid      (p1_valid),
    .table_number  (table_number),
    .remainder     (remainder),
    .constant_term (constant_term),
    .linear_term   (linear_term),
    .square_term   (square_term),
    .root_seed     (root_seed),
    .p2_valid      (p2_valid),
    .p2_side       (p2_side),
    .p3_side       (p3_side),
    .seed          (seed),
    .seed_square   (seed_square)
  );

  assign {p3_func, p3_first, p3_second, p3_subtract, p3_result} = p3_side;

  // multiply-add ring
  sfu_tile_ring #(
    .RESULT_WIDTH (RESULT_WIDTH)
  ) u_ring (
    .clk             (root_clk),
    .control_clk     (control_clk),
    .scan_en         (scan_en),
    .reset           (reset),
    .stall_q         (stall_q),
    .in_valid        (in_valid),
    .p3_valid        (p3_valid),
    .p3_func         (p3_func),
    .p3_first        (p3_first),
    .p3_second       (p3_second),
    .p3_subtract     (p3_subtract),
    .p3_result       (p3_result),
    .p3_seed         (seed),
    .p3_seed_square  (seed_square),
    .slot_free       (slot_free),
    .ring_busy       (ring_busy),
    .leave           (leave),
    .product         (product),
    .leave_func      (leave_func),
    .leave_truncated (leave_truncated),
    .leave_second    (leave_second),
    .leave_result    (leave_result)
  );

  // rounding, flags, pack and result register
  sfu_tile_round u_round (
    .clk         (root_clk),
    .control_clk (control_clk),
    .scan_en     (scan_en),
    .reset       (reset),
    .stall_q     (stall_q),
    .leave       (leave),
    .product     (product),
    .func        (leave_func),
    .truncated   (leave_truncated),
    .divisor     (leave_second),
    .tag         (leave_result[27:23]),
    .core        (leave_result[22:20]),
    .sign        (leave_result[19]),
    .exponent    (leave_result[18:9]),
    .special     (leave_result[8:1]),
    .exact       (leave_result[0]),
    .round_valid (round_valid),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_core    (res_core)
  );

  assign scan_out = '0;

`ifndef SYNTHESIS
  // Hold the checks off until the reset has arrived. Gate-level runs start every flip-flop at a random value, and the
  // reset input is itself a register output.
  logic checks_on = 1'b0;
  always_ff @(posedge core_clk) if (reset) checks_on <= 1'b1;

  // The top dispatches only on slot_free; without a stall in between it used the value of the cycle before.
  dispatch_on_free_slot: assert property (@(posedge core_clk) disable iff (reset || !checks_on)
    !(disp_sel[2] && !stall_q && $past(!stall_q) && !$past(reset)) || $past(slot_free));
`endif

endmodule
