// sfu_tile four-state reset check

`timescale 1ns / 1ps

module sfu_tile_reset_tb;

  localparam real PERIOD_NS = 1.25;
  localparam int  BUS_WIDTH = 556;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE_CYCLES = 3;
  localparam int  IDLE_CYCLES = 6;
  localparam int  RESULT_TIMEOUT = 40;
  localparam int  WATCHDOG_CYCLES = 200;

  // probe operation: reciprocal of 1.0 on lane 0, for core 5 with tag 9
  localparam logic [2:0]  PROBE_CORE = 3'd5;
  localparam logic [4:0]  PROBE_TAG = 5'd9;
  localparam logic [2:0]  PROBE_FUNC = 3'd2;
  localparam logic [31:0] PROBE_A = 32'h3F80_0000;

  logic                 core_clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [BUS_WIDTH-1:0] disp_data = '0;
  logic [2:0]           disp_sel = 3'b000;
  logic                 stall = 1'b0;
  logic                 slot_free;
  logic                 res_valid;
  logic [41:0]          res_data;
  logic [2:0]           res_core;
  logic                 scan_en = 1'b0;
  logic [3:0]           scan_in = 4'b0000;
  logic [3:0]           scan_out;

  int  cycle = 0;
  int  errors = 0;
  int  results = 0;
  bit  checking = 1'b0;
  bit  result_expected = 1'b0;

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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("reset-sim: cycle %0d: %s", cycle, message);
  endtask

  // Check the control outputs in the middle of every cycle once reset has had time to act.
  // Any X or Z bit makes the reduction X. Icarus gets $isunknown of a concatenation wrong inside an if.
  always @(negedge core_clk) begin
    if (checking) begin
      if ((^slot_free) === 1'bx)
        report($sformatf("slot_free is %b", slot_free));
      if ((^res_valid) === 1'bx)
        report($sformatf("res_valid is %b", res_valid));
      if (res_valid === 1'b1) begin
        results++;
        if (!result_expected)
          report("res_valid high with no operation in flight");
        if (res_core !== PROBE_CORE || res_data[36:32] !== PROBE_TAG)
          report($sformatf("result for core %b tag %b, expected core %0d tag %0d",
                           res_core, res_data[36:32], PROBE_CORE, PROBE_TAG));
      end
    end
  end

  initial begin
    $display("reset-sim: sfu_tile, reset held for %0d cycles", RESET_CYCLES);

    // reset with the clock running
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    if (slot_free !== 1'b1 || res_valid !== 1'b0)
      report($sformatf("in reset: slot_free %b res_valid %b, expected 1 and 0", slot_free, res_valid));
    rst_n = 1'b1;
    $display("reset-sim: reset released in cycle %0d", cycle);

    // idle after reset
    repeat (IDLE_CYCLES) @(negedge core_clk);
    if (slot_free !== 1'b1 || res_valid !== 1'b0)
      report($sformatf("idle after reset: slot_free %b res_valid %b, expected 1 and 0", slot_free, res_valid));

    // Dispatch one operation, which the tile must take and finish.
    disp_data[138:0] = {64'd0, PROBE_CORE, PROBE_TAG, PROBE_FUNC, 32'd0, PROBE_A};
    disp_sel = 3'b100;
    result_expected = 1'b1;
    @(negedge core_clk);
    disp_sel = 3'b000;
    $display("reset-sim: probe dispatched in cycle %0d", cycle);
    repeat (RESULT_TIMEOUT) @(negedge core_clk);
    if (results != 1)
      report($sformatf("%0d results for the probe, expected 1", results));
    if (slot_free !== 1'b1)
      report($sformatf("slot_free %b after the probe, expected 1", slot_free));

    if (errors == 0)
      $display("reset-sim: sfu_tile PASS (%0d cycles)", cycle);
    else
      $display("reset-sim: sfu_tile FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("reset-sim: sfu_tile FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
