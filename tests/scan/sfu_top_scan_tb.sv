// sfu_top scan shift check of the top's own chains

`timescale 1ns / 1ps

module sfu_top_scan_tb;

  localparam real CORE_SHIFT_PERIOD_NS = 10.0;
  localparam int  CORE_CHAINS = 8;
  localparam int  FIRST_CHAIN = 32;

  logic        core_clk = 1'b0;
  logic        cfg_clk = 1'b0;

  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic        scan_cfg_in;
  logic        scan_cfg_out;

  logic [7:0]  req_ready;
  logic [7:0]  res_valid;
  logic [41:0] res_data [8];
  logic        axi_awready;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;

  int                     max_length = 0;
  int                     margin = 64;
  bit [CORE_CHAINS:0]     done;
  bit [CORE_CHAINS:0]     failed;
  logic [CORE_CHAINS-1:0] core_scan_in;

  // Functional inputs are held at 0. In shift mode every flip-flop takes its scan input, and the tiles are black
  // boxes whose own chains are checked on the tile's netlist.
  sfu_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (1'b0),
    .cfg_rst_n       (1'b0),
    .core0_req_valid (1'b0),
    .core0_req_data  (72'd0),
    .core0_req_ready (req_ready[0]),
    .core0_res_valid (res_valid[0]),
    .core0_res_data  (res_data[0]),
    .core0_res_ready (1'b0),
    .core1_req_valid (1'b0),
    .core1_req_data  (72'd0),
    .core1_req_ready (req_ready[1]),
    .core1_res_valid (res_valid[1]),
    .core1_res_data  (res_data[1]),
    .core1_res_ready (1'b0),
    .core2_req_valid (1'b0),
    .core2_req_data  (72'd0),
    .core2_req_ready (req_ready[2]),
    .core2_res_valid (res_valid[2]),
    .core2_res_data  (res_data[2]),
    .core2_res_ready (1'b0),
    .core3_req_valid (1'b0),
    .core3_req_data  (72'd0),
    .core3_req_ready (req_ready[3]),
    .core3_res_valid (res_valid[3]),
    .core3_res_data  (res_data[3]),
    .core3_res_ready (1'b0),
    .core4_req_valid (1'b0),
    .core4_req_data  (72'd0),
    .core4_req_ready (req_ready[4]),
    .core4_res_valid (res_valid[4]),
    .core4_res_data  (res_data[4]),
    .core4_res_ready (1'b0),
    .core5_req_valid (1'b0),
    .core5_req_data  (72'd0),
    .core5_req_ready (req_ready[5]),
    .core5_res_valid (res_valid[5]),
    .core5_res_data  (res_data[5]),
    .core5_res_ready (1'b0),
    .core6_req_valid (1'b0),
    .core6_req_data  (72'd0),
    .core6_req_ready (req_ready[6]),
    .core6_res_valid (res_valid[6]),
    .core6_res_data  (res_data[6]),
    .core6_res_ready (1'b0),
    .core7_req_valid (1'b0),
    .core7_req_data  (72'd0),
    .core7_req_ready (req_ready[7]),
    .core7_res_valid (res_valid[7]),
    .core7_res_data  (res_data[7]),
    .core7_res_ready (1'b0),
    .axi_awaddr      (12'd0),
    .axi_awvalid     (1'b0),
    .axi_awready     (axi_awready),
    .axi_wdata       (32'd0),
    .axi_wstrb       (4'd0),
    .axi_wvalid      (1'b0),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (1'b0),
    .axi_araddr      (12'd0),
    .axi_arvalid     (1'b0),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_cfg_in     (scan_cfg_in),
    .scan_cfg_out    (scan_cfg_out)
  );

  // Toggle both clocks from time alone, so that their aligned rising edges reach the design in the same step.
  always #(CORE_SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(CORE_SHIFT_PERIOD_NS / 2.0);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CORE_SHIFT_PERIOD_NS);
    end
  end

  // The tiles' chains 0 to 31 are held at 0.
  assign scan_in = {core_scan_in, FIRST_CHAIN'(0)};

  for (genvar chain = 0; chain < CORE_CHAINS; chain++) begin : g_chain
    sfu_scan_chain #(.NUMBER(FIRST_CHAIN + chain), .SEED(31'h1234 + 31'(chain) * 31'h1111)) u_chain (
      .clk        (core_clk),
      .max_length (max_length),
      .margin     (margin),
      .scan_in    (core_scan_in[chain]),
      .scan_out   (scan_out[FIRST_CHAIN + chain]),
      .done       (done[chain]),
      .failed     (failed[chain])
    );
  end

  sfu_scan_chain #(.NUMBER(-1), .SEED(31'h5A5A)) u_cfg_chain (
    .clk        (cfg_clk),
    .max_length (max_length),
    .margin     (margin),
    .scan_in    (scan_cfg_in),
    .scan_out   (scan_cfg_out),
    .done       (done[CORE_CHAINS]),
    .failed     (failed[CORE_CHAINS])
  );

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) begin
      $display("scan-sim: sfu_top FAIL (no +max_length given)");
      $finish;
    end
    void'($value$plusargs("margin=%d", margin));
    $display("scan-sim: sfu_top, %0d chains at %0.1f ns and one at %0.1f ns, at most %0d flip-flops each",
             CORE_CHAINS, CORE_SHIFT_PERIOD_NS, 2.0 * CORE_SHIFT_PERIOD_NS, max_length);
    wait (&done);
    if (|failed)
      $display("scan-sim: sfu_top FAIL");
    else
      $display("scan-sim: sfu_top PASS");
    $finish;
  end

endmodule
