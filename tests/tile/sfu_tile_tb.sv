// sfu_tile testbench

`timescale 1ns / 1ps

module sfu_tile_tb;
  import sfu_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int VECTOR_WIDTH = 176;
  localparam int IDS = 256;
  localparam int TWO_PASS_LATENCY = 11;
  localparam int FOUR_PASS_LATENCY = 17;
  localparam int WATCHDOG_CYCLES = 2000;

  // traffic phases, by vector index
  localparam int PHASE_FULL_RATE = 0;
  localparam int PHASE_RANDOM = 1;
  localparam int PHASE_STALL_AFTER_DISPATCH = 2;
  localparam int PHASE_RESETS = 3;

  logic                   core_clk = 1'b0;
  logic                   rst_n;
  logic [BUS_WIDTH-1:0]   disp_data;
  logic [2:0]             disp_sel;
  logic                   stall;
  logic                   slot_free;
  logic                   res_valid;
  logic [RES_WIDTH-1:0]   res_data;
  logic [2:0]             res_core;
  logic [TILE_CHAINS-1:0] scan_out;

  logic [VECTOR_WIDTH-1:0] vectors [MAX_VECTORS];
  logic [VECTOR_WIDTH-1:0] expected [IDS];
  logic                    pending [IDS];
  int                      capture_index [IDS];
  logic                    captured [IDS];

  // the top's registers, as seen by one tile
  logic bench_reset;
  logic stall_q;
  bit   reset_seen = 1'b0;

  int  vector_count;
  int  next_vector;
  int  next_id;
  int  unstalled;
  int  cycle;
  int  idle_cycles;
  int  errors;
  int  checked;
  int  dropped;
  int  resets_done;
  int  stalls_after_dispatch;
  int  triple_dispatches;
  int  run_length;
  int  mixed_cycles;
  int  function_count [8];
  int  slot_count [3];
  int  seed;
  bit  done;

  sfu_tile dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel),
    .stall     (stall),
    .slot_free (slot_free),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_core  (res_core),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  always #0.625 core_clk = ~core_clk;

  function automatic int phase_of(int index);
    if (index < vector_count / 4)
      return PHASE_FULL_RATE;
    if (index < vector_count / 2)
      return PHASE_RANDOM;
    if (index < 3 * vector_count / 4)
      return PHASE_STALL_AFTER_DISPATCH;
    return PHASE_RESETS;
  endfunction

  function automatic logic [LANE_WIDTH-1:0] lane_word(logic [VECTOR_WIDTH-1:0] vector, int id);
    logic [7:0]  func;
    logic [31:0] a;
    logic [31:0] b;
    logic [63:0] coeff;
    func = vector[175:168];
    a = vector[167:136];
    b = vector[135:104];
    coeff = vector[103:40];
    return {coeff, 3'(id >> 5), 5'(id), func[2:0], b, a};
  endfunction

  // check one result against the vector of its {core, tag}
  task automatic check_result(int latency_index);
    int          id;
    logic [7:0]  func;
    logic [31:0] want_result;
    logic [4:0]  want_flags;
    int          latency;
    int          want_latency;
    id = {res_core, res_data[36:32]};
    if (!pending[id]) begin
      errors++;
      $display("ERROR cycle %0d: result for core %0d tag %0d with nothing pending", cycle, res_core, res_data[36:32]);
      return;
    end
    func = expected[id][175:168];
    want_result = expected[id][39:8];
    want_flags = expected[id][4:0];
    latency = latency_index - capture_index[id];
    want_latency = (func == 8'(FUNC_DIV) || func == 8'(FUNC_SQRT)) ? FOUR_PASS_LATENCY : TWO_PASS_LATENCY;
    if (res_data[31:0] !== want_result || res_data[41:37] !== want_flags) begin
      errors++;
      if (errors < 20)
        $display("ERROR cycle %0d: func %0d a %h b %h: got %h flags %b, expected %h flags %b", cycle, func,
                 expected[id][167:136], expected[id][135:104], res_data[31:0], res_data[41:37], want_result,
                 want_flags);
    end
    if (latency != want_latency) begin
      errors++;
      if (errors < 20)
        $display("ERROR cycle %0d: func %0d latency %0d unstalled edges, expected %0d", cycle, func, latency,
                 want_latency);
    end
    pending[id] = 1'b0;
    checked++;
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/tile/vectors_generated.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < MAX_VECTORS; i++)
      vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][175:168] != 8'hFF)
      vector_count++;
    if (vector_count == 0) begin
      $display("BENCH FAIL: no vectors in %s", path);
      $finish;
    end
    $display("loaded %0d vectors from %s, seed %0d", vector_count, path, seed);
    for (int i = 0; i < IDS; i++) begin
      pending[i] = 1'b0;
      captured[i] = 1'b0;
    end
    rst_n = 1'b0;
    disp_sel = 3'b0;
    disp_data = '0;
    stall = 1'b0;

    // Hold the tile's reset register low over the first edge. It starts random, and the RTL assertions would
    // otherwise judge the random state before the reset has reached any register.
    force dut.rst_n_q = 1'b0;
    @(posedge core_clk);
    release dut.rst_n_q;
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;
  end

  // the top's side of the tile: dispatch register, stall register, result acceptance
  always @(posedge core_clk) begin
    logic        advance;
    logic        dispatch;
    logic        want;
    logic [1:0]  lane;
    int          phase;
    int          outstanding;
    cycle++;
    bench_reset <= ~rst_n;
    advance = !stall_q;
    phase = phase_of(next_vector);

    // an op in every ring stage, both two- and four-pass
    if (dut.u_ring.r1_valid && dut.u_ring.r2_valid && dut.u_ring.r3_valid &&
        (dut.u_ring.r1_four | dut.u_ring.r2_four | dut.u_ring.r3_four) &&
        !(dut.u_ring.r1_four & dut.u_ring.r2_four & dut.u_ring.r3_four))
      mixed_cycles++;
    if (dut.u_ring.r1_valid && advance)
      slot_count[dut.u_ring.r1_slot]++;

    // judge nothing before the first reset has acted
    if (bench_reset || !reset_seen) begin
      if (bench_reset)
        reset_seen = 1'b1;
      stall_q <= 1'b0;
      stall <= 1'b0;
      disp_sel <= 3'b0;
      for (int i = 0; i < IDS; i++) begin
        if (pending[i])
          dropped++;
        pending[i] = 1'b0;
      end
    end else begin
      stall_q <= stall;

      // accept the result register's op, as the output buffer does
      if (res_valid && !stall_q)
        check_result(unstalled);

      // an unstalled edge moves the tile: the select in the dispatch register is consumed now
      if (advance) begin
        unstalled++;
        if (disp_sel[2]) begin
          automatic int id = {disp_data[disp_sel[1:0] * LANE_WIDTH + LANE_CORE +: 3],
                              disp_data[disp_sel[1:0] * LANE_WIDTH + LANE_TAG +: 5]};
          capture_index[id] = unstalled;
          captured[id] = 1'b1;
        end
      end

      // load the dispatch register, on a free slot only
      dispatch = 1'b0;
      if (advance) begin
        outstanding = 0;
        for (int i = 0; i < IDS; i++)
          outstanding += pending[i];
        want = next_vector < vector_count && !pending[next_id] && outstanding < 64;
        if (phase == PHASE_RANDOM || phase == PHASE_RESETS)
          want = want && ($urandom_range(0, 3) != 0);
        if (phase == PHASE_STALL_AFTER_DISPATCH)
          want = want && ($urandom_range(0, 1) != 0);
        dispatch = want && slot_free;
        if (dispatch) begin
          lane = 2'($urandom_range(0, 3));
          for (int k = 0; k < BUS_LANES; k++)
            disp_data[k * LANE_WIDTH +: LANE_WIDTH] <= {$urandom, $urandom, $urandom, $urandom, $urandom};
          disp_data[lane * LANE_WIDTH +: LANE_WIDTH] <= lane_word(vectors[next_vector], next_id);
          disp_sel <= {1'b1, lane};
          expected[next_id] = vectors[next_vector];
          pending[next_id] = 1'b1;
          captured[next_id] = 1'b0;
          function_count[vectors[next_vector][170:168]]++;
          next_vector++;
          next_id = (next_id + 1) % IDS;
          run_length++;
          if (run_length == 3)
            triple_dispatches++;
        end else begin
          disp_sel <= 3'b0;
          run_length = 0;
        end
      end

      // next state of the stall: random, and in the stall phase right on the dispatch (the select is then held)
      if (phase == PHASE_FULL_RATE)
        stall <= 1'b0;
      else if (phase == PHASE_STALL_AFTER_DISPATCH && dispatch && $urandom_range(0, 1) == 0) begin
        stall <= 1'b1;
        stalls_after_dispatch++;
      end else
        stall <= ($urandom_range(0, 9) == 0);

      // reset in mid-traffic, then dispatch again right after it ends
      if (phase == PHASE_RESETS && rst_n && resets_done < 4 && $urandom_range(0, 599) == 0) begin
        rst_n <= 1'b0;
        resets_done++;
      end
    end

    if (!rst_n && $urandom_range(0, 3) == 0)
      rst_n <= 1'b1;

    // finish when every vector has been dispatched and answered
    outstanding = 0;
    for (int i = 0; i < IDS; i++)
      outstanding += pending[i];
    idle_cycles = (res_valid || outstanding == 0) ? 0 : idle_cycles + 1;
    if (idle_cycles > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL: watchdog, %0d results outstanding at cycle %0d", outstanding, cycle);
      $finish;
    end
    if (!done && next_vector >= vector_count && outstanding == 0 && rst_n && !bench_reset) begin
      done = 1'b1;
      $display("checked %0d results (%0d dropped by %0d resets) in %0d cycles", checked, dropped, resets_done, cycle);
      $display("functions: div %0d sqrt %0d recip %0d rsqrt %0d exp2 %0d log2 %0d reserved %0d", function_count[0],
               function_count[1], function_count[2], function_count[3], function_count[4], function_count[5],
               function_count[6] + function_count[7]);
      $display("ring: slot passes %0d %0d %0d, mixed cycles %0d, three-dispatch runs %0d, stalls after dispatch %0d",
               slot_count[0], slot_count[1], slot_count[2], mixed_cycles, triple_dispatches, stalls_after_dispatch);
      if (checked + dropped != vector_count)
        errors++;
      if (errors == 0 && resets_done > 0 && stalls_after_dispatch > 0 && triple_dispatches > 0 && mixed_cycles > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // progress
  always @(posedge core_clk) begin
    if (cycle % 20000 == 0 && cycle > 0)
      $display("cycle %0d: %0d of %0d vectors dispatched, %0d results checked", cycle, next_vector, vector_count,
               checked);
  end

endmodule
