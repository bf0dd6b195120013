// Multiply-add ring and pass sequencer

module sfu_tile_ring
  import sfu_pkg::*;
#(
  parameter int RESULT_WIDTH = 1
) (
  input  logic                    clk,
  input  logic                    control_clk,
  input  logic                    scan_en,
  input  logic                    reset,
  input  logic                    stall_q,
  input  logic                    in_valid,

  // operation leaving the seed unit
  input  logic                    p3_valid,
  input  logic [2:0]              p3_func,
  input  logic [24:0]             p3_first,
  input  logic [23:0]             p3_second,
  input  logic                    p3_subtract,
  input  logic [RESULT_WIDTH-1:0] p3_result,
  input  logic [31:0]             p3_seed,
  input  logic [31:0]             p3_seed_square,

  output logic                    slot_free,
  output logic                    ring_busy,

  // operation leaving the ring after its last pass
  output logic                    leave,
  output logic [63:0]             product,
  output logic [2:0]              leave_func,
  output logic [23:0]             leave_truncated,
  output logic [23:0]             leave_second,
  output logic [RESULT_WIDTH-1:0] leave_result
);

  localparam int SLOTS = 3;

  logic                          r1_valid;
  logic [1:0]                    r1_pass;
  logic                          r1_four;
  logic [1:0]                    r1_slot;
  logic                          r2_valid;
  logic [1:0]                    r2_pass;
  logic                          r2_four;
  logic [1:0]                    r2_slot;
  logic                          r3_valid;
  logic [1:0]                    r3_pass;
  logic                          r3_four;
  logic [1:0]                    r3_slot;

  logic [2:0]                    slot_func [SLOTS];
  logic [24:0]                   slot_first [SLOTS];
  logic [23:0]                   slot_second [SLOTS];
  logic                          slot_subtract [SLOTS];
  logic [31:0]                   slot_seed [SLOTS];
  logic [RESULT_WIDTH-1:0]       slot_result [SLOTS];

  logic                          p3_four;
  logic                          last;
  logic                          recirculate;
  logic                          keep_root;
  logic                          free_next;
  logic [2:0]                    next_func;
  logic [1:0]                    next_pass;
  logic [10:0]                   next_mode;

  logic                          r1_clk;
  logic                          r2_clk;
  logic                          r3_clk;
  logic [63:0]                   r1_previous;
  logic [10:0]                   r1_mode;
  logic [32:0]                   multiplicand;
  logic [25:0]                   multiplier;
  logic [63:0]                   addend;
  logic                          negate;
  logic [3:0][63:0]              stage1_rows;
  logic [3:0][63:0]              r2_rows;
  logic [63:0]                   reduced_sum;
  logic [63:0]                   reduced_carry;
  logic [63:0]                   stage2_sum;
  logic [63:0]                   stage2_carry;
  logic [32:0]                   stage2_low;
  logic [31:0]                   r3_low;
  logic                          r3_low_carry;
  logic [31:0]                   r3_high_sum;
  logic [31:0]                   r3_high_carry;

  // One-hot operand mode of a pass, decoded a stage ahead of the operand select.
  function automatic logic [10:0] mode_of(logic [2:0] func, logic [1:0] pass);
    logic [10:0] mode;
    mode = 11'b0;
    case (func)
      FUNC_DIV,
      FUNC_RECIP: mode[4'(pass)] = 1'b1;
      FUNC_SQRT,
      FUNC_RSQRT: mode[4'(4 + pass)] = 1'b1;
      FUNC_EXP2:  mode[4'(8 + pass[0])] = 1'b1;
      default:    mode[10] = 1'b1;
    endcase
    return mode;
  endfunction

  // pass control: the op in the third stage goes round again unless this was its last pass
  assign p3_four = (p3_func == FUNC_DIV) | (p3_func == FUNC_SQRT);
  assign last = r3_pass == (r3_four ? 2'd3 : 2'd1);
  assign recirculate = r3_valid & ~last;
  assign leave = r3_valid & last;

  // Divide and square root keep the truncated quotient or root of their third pass for rounding, taken from
  // the first ring register while the fourth pass starts.
  assign keep_root = r1_valid & r1_four & (r1_pass == 2'd3);

  // A dispatch accepted now enters the ring four unstalled edges after its capture, in the slot that the op
  // now in the capture register, in the third seed stage or in the third ring stage holds at that time.
  assign free_next = ~in_valid & ~(p3_valid & p3_four) & ~(r3_valid & r3_four & (r3_pass == 2'd0));

  assign ring_busy = r1_valid | r2_valid | r3_valid;

  // stage control, held by the stall through the control clock
  always_ff @(posedge control_clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      r1_pass <= 2'd0;
      r1_four <= 1'b0;
      r1_slot <= 2'd0;
      r2_valid <= 1'b0;
      r2_pass <= 2'd0;
      r2_four <= 1'b0;
      r2_slot <= 2'd2;
      r3_valid <= 1'b0;
      r3_pass <= 2'd0;
      r3_four <= 1'b0;
      r3_slot <= 2'd1;
      slot_free <= 1'b1;
    end else begin
      r1_valid <= p3_valid | recirculate;
      r1_pass <= next_pass;
      r1_four <= recirculate ? r3_four : p3_four;
      r1_slot <= r3_slot;
      r2_valid <= r1_valid;
      r2_pass <= r1_pass;
      r2_four <= r1_four;
      r2_slot <= r1_slot;
      r3_valid <= r2_valid;
      r3_pass <= r2_pass;
      r3_four <= r2_four;
      r3_slot <= r2_slot;
      slot_free <= free_next;
    end
  end

  // per-slot operands, written when an op enters and after the third pass of divide and square root
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                    enter;
    logic                    keep;
    logic                    gated_clk;
    logic [2:0]              func_q;
    logic [24:0]             first_q;
    logic [23:0]             second_q;
    logic                    subtract_q;
    logic [31:0]             seed_q;
    logic [RESULT_WIDTH-1:0] result_q;

    assign enter = p3_valid & (r3_slot == 2'(s));
    assign keep = keep_root & (r1_slot == 2'(s));

    sfu_clock_gate u_gate (
      .clk         (clk),
      .enable      (((enter | keep) & ~stall_q) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (enter) begin
        func_q <= p3_func;
        first_q <= p3_first;
        second_q <= p3_second;
        subtract_q <= p3_subtract;
        seed_q <= p3_seed;
        result_q <= p3_result;
      end else if (keep) begin
        seed_q <= {8'b0, r1_previous[54:31]};
      end
    end

    assign slot_func[s] = func_q;
    assign slot_first[s] = first_q;
    assign slot_second[s] = second_q;
    assign slot_subtract[s] = subtract_q;
    assign slot_seed[s] = seed_q;
    assign slot_result[s] = result_q;
  end

  // first ring stage: the seed unit's y^2 for a new op, the last pass's result otherwise
  assign next_func = recirculate ? slot_func[r3_slot] : p3_func;
  assign next_pass = recirculate ? r3_pass + 2'd1 : 2'd0;
  assign next_mode = mode_of(next_func, next_pass);

  sfu_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (((p3_valid | recirculate) & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_previous <= recirculate ? product : {32'b0, p3_seed_square};
    r1_mode <= next_mode;
  end

  // select operands and form partial products
  sfu_tile_operands u_operands (
    .mode           (r1_mode),
    .previous       (r1_previous),
    .first_operand  (slot_first[r1_slot]),
    .second_operand (slot_second[r1_slot]),
    .seed           (slot_seed[r1_slot]),
    .subtract       (slot_subtract[r1_slot]),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .addend         (addend),
    .negate         (negate)
  );

  sfu_tile_booth u_booth (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .addend       (addend),
    .negate       (negate),
    .rows         (stage1_rows)
  );

  // second ring stage: four rows to two, and the low half of the carry-propagate add
  sfu_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      ((r1_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_rows <= stage1_rows;
  end

  sfu_tile_csa u_stage2_first (
    .a     (r2_rows[0]),
    .b     (r2_rows[1]),
    .c     (r2_rows[2]),
    .sum   (reduced_sum),
    .carry (reduced_carry)
  );

  sfu_tile_csa u_stage2_second (
    .a     (reduced_sum),
    .b     (reduced_carry),
    .c     (r2_rows[3]),
    .sum   (stage2_sum),
    .carry (stage2_carry)
  );

  assign stage2_low = {1'b0, stage2_sum[31:0]} + {1'b0, stage2_carry[31:0]};

  // third ring stage: high half of the add
  sfu_clock_gate u_r3_gate (
    .clk         (clk),
    .enable      ((r2_valid & ~stall_q) | reset),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_low <= stage2_low[31:0];
    r3_low_carry <= stage2_low[32];
    r3_high_sum <= stage2_sum[63:32];
    r3_high_carry <= stage2_carry[63:32];
  end

  assign product = {r3_high_sum + r3_high_carry + {31'b0, r3_low_carry}, r3_low};

  // operation leaving for rounding
  assign leave_func = slot_func[r3_slot];
  assign leave_truncated = slot_seed[r3_slot][23:0];
  assign leave_second = slot_second[r3_slot];
  assign leave_result = slot_result[r3_slot];

`ifndef SYNTHESIS
  // Hold the checks off until the reset has arrived. Gate-level runs start every flip-flop at a random value, and the
  // reset input is itself a register output.
  logic checks_on = 1'b0;
  always_ff @(posedge control_clk) if (reset) checks_on <= 1'b1;

  // An op reaching the ring must find its slot empty or leaving, which is what slot_free promised.
  ring_entry_free: assert property (@(posedge control_clk) disable iff (reset || !checks_on)
    !(p3_valid && recirculate));
`endif

endmodule
