// sfu_tile scan shift check

`timescale 1ns / 1ps

module sfu_tile_scan_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  CHAINS = 4;

  logic              core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              slot_free;
  logic              res_valid;
  logic [41:0]       res_data;
  logic [2:0]        res_core;

  int                max_length = 0;
  int                margin = 64;
  bit [CHAINS-1:0]   done;
  bit [CHAINS-1:0]   failed;

  // Functional inputs are held at 0. In shift mode every flip-flop takes its scan input.
  sfu_tile dut (
    .core_clk  (core_clk),
    .rst_n     (1'b0),
    .disp_data ('0),
    .disp_sel  (3'b000),
    .stall     (1'b0),
    .slot_free (slot_free),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_core  (res_core),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    sfu_scan_chain #(.NUMBER(chain), .SEED(31'h1234 + 31'(chain) * 31'h1111)) u_chain (
      .clk        (core_clk),
      .max_length (max_length),
      .margin     (margin),
      .scan_in    (scan_in[chain]),
      .scan_out   (scan_out[chain]),
      .done       (done[chain]),
      .failed     (failed[chain])
    );
  end

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("scan-sim: sfu_tile FAIL (no +max_length given)");
      $finish;
    end
    void'($value$plusargs("margin=%d", margin));
    $display("scan-sim: sfu_tile, %0d chains at %0.1f ns, at most %0d flip-flops each", CHAINS, SHIFT_PERIOD_NS,
             max_length);
    wait (&done);
    if (|failed)
      $display("scan-sim: sfu_tile FAIL");
    else
      $display("scan-sim: sfu_tile PASS");
    $finish;
  end

endmodule
