// sfu_top four-state reset check

`timescale 1ns / 1ps

module sfu_top_reset_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam int  CORES = 8;
  localparam int  TILES = 8;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 12;
  localparam int  IDLE_CYCLES = 12;
  localparam int  RESULT_TIMEOUT = 60;
  localparam int  WATCHDOG_CYCLES = 400;

  // probe operation on every core: reciprocal of 1.0, tag 1 + core
  localparam logic [2:0]  PROBE_FUNC = 3'd2;
  localparam logic [31:0] PROBE_A = 32'h3F80_0000;

  // AXI4-Lite registers
  localparam logic [11:0] ADDRESS_ID = 12'h800;
  localparam logic [11:0] ADDRESS_LANE_SEL = 12'h804;
  localparam logic [11:0] ADDRESS_STATUS = 12'h808;
  localparam logic [31:0] ID_VALUE = 32'h5346_5501;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [CORES-1:0]       req_valid = '0;
  logic [71:0]            req_data [CORES];
  logic [CORES-1:0]       req_ready;
  logic [CORES-1:0]       res_valid;
  logic [41:0]            res_data [CORES];
  logic [CORES-1:0]       res_ready = '1;

  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = 4'hF;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;

  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;
  logic        scan_cfg_in = 1'b0;
  logic        scan_cfg_out;

  logic [TILES-1:0] tile_slot_free;
  logic [TILES-1:0] tile_res_valid;

  int  cycle = 0;
  int  errors = 0;
  int  results [CORES];
  bit  accepted [CORES];
  bit  checking = 1'b0;
  bit  results_expected = 1'b0;

  sfu_top dut (
    .core_clk        (core_clk),
    .cfg_clk         (cfg_clk),
    .core_rst_n      (core_rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .core0_req_valid (req_valid[0]),
    .core0_req_data  (req_data[0]),
    .core0_req_ready (req_ready[0]),
    .core1_req_valid (req_valid[1]),
    .core1_req_data  (req_data[1]),
    .core1_req_ready (req_ready[1]),
    .core2_req_valid (req_valid[2]),
    .core2_req_data  (req_data[2]),
    .core2_req_ready (req_ready[2]),
    .core3_req_valid (req_valid[3]),
    .core3_req_data  (req_data[3]),
    .core3_req_ready (req_ready[3]),
    .core4_req_valid (req_valid[4]),
    .core4_req_data  (req_data[4]),
    .core4_req_ready (req_ready[4]),
    .core5_req_valid (req_valid[5]),
    .core5_req_data  (req_data[5]),
    .core5_req_ready (req_ready[5]),
    .core6_req_valid (req_valid[6]),
    .core6_req_data  (req_data[6]),
    .core6_req_ready (req_ready[6]),
    .core7_req_valid (req_valid[7]),
    .core7_req_data  (req_data[7]),
    .core7_req_ready (req_ready[7]),
    .core0_res_valid (res_valid[0]),
    .core0_res_data  (res_data[0]),
    .core0_res_ready (res_ready[0]),
    .core1_res_valid (res_valid[1]),
    .core1_res_data  (res_data[1]),
    .core1_res_ready (res_ready[1]),
    .core2_res_valid (res_valid[2]),
    .core2_res_data  (res_data[2]),
    .core2_res_ready (res_ready[2]),
    .core3_res_valid (res_valid[3]),
    .core3_res_data  (res_data[3]),
    .core3_res_ready (res_ready[3]),
    .core4_res_valid (res_valid[4]),
    .core4_res_data  (res_data[4]),
    .core4_res_ready (res_ready[4]),
    .core5_res_valid (res_valid[5]),
    .core5_res_data  (res_data[5]),
    .core5_res_ready (res_ready[5]),
    .core6_res_valid (res_valid[6]),
    .core6_res_data  (res_data[6]),
    .core6_res_ready (res_ready[6]),
    .core7_res_valid (res_valid[7]),
    .core7_res_data  (res_data[7]),
    .core7_res_ready (res_ready[7]),
    .axi_awaddr      (axi_awaddr),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_araddr      (axi_araddr),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_cfg_in     (scan_cfg_in),
    .scan_cfg_out    (scan_cfg_out)
  );

  // Watch the tile ports too, since a tile that never leaves reset shows nothing at the top's ports at first.
  assign tile_slot_free = {dut.u_tile7.slot_free, dut.u_tile6.slot_free, dut.u_tile5.slot_free, dut.u_tile4.slot_free,
                           dut.u_tile3.slot_free, dut.u_tile2.slot_free, dut.u_tile1.slot_free, dut.u_tile0.slot_free};
  assign tile_res_valid = {dut.u_tile7.res_valid, dut.u_tile6.res_valid, dut.u_tile5.res_valid, dut.u_tile4.res_valid,
                           dut.u_tile3.res_valid, dut.u_tile2.res_valid, dut.u_tile1.res_valid, dut.u_tile0.res_valid};

  // Toggle both clocks from time alone, so that their aligned rising edges reach the design in the same step.
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(CORE_PERIOD_NS / 2.0);
    forever begin
      cfg_clk = ~cfg_clk;
      #(CORE_PERIOD_NS);
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= 20)
      $display("reset-sim: cycle %0d: %s", cycle, message);
  endtask

  // Compare the control outputs with their values in reset or when idle.
  task automatic expect_controls(input string phase, input logic ready, input logic handshake_ready);
    if (req_ready !== {CORES{ready}})
      report($sformatf("%s: req_ready %b, expected all %b", phase, req_ready, ready));
    if (res_valid !== '0)
      report($sformatf("%s: res_valid %b, expected 0", phase, res_valid));
    if ({axi_awready, axi_wready, axi_arready} !== {3{handshake_ready}})
      report($sformatf("%s: awready wready arready %b%b%b, expected %b", phase,
                       axi_awready, axi_wready, axi_arready, handshake_ready));
    if ({axi_bvalid, axi_rvalid} !== 2'b00)
      report($sformatf("%s: bvalid rvalid %b%b, expected 0", phase, axi_bvalid, axi_rvalid));
    if (tile_slot_free !== '1 || tile_res_valid !== '0)
      report($sformatf("%s: tile slot_free %b res_valid %b, expected all 1 and 0", phase,
                       tile_slot_free, tile_res_valid));
  endtask

  // Check that no control output is unknown in the middle of each core_clk cycle.
  // Any X or Z bit makes the reduction X. Icarus gets $isunknown of a concatenation wrong inside an if.
  always @(negedge core_clk) begin
    if (checking) begin
      if ((^{req_ready, res_valid}) === 1'bx)
        report($sformatf("req_ready %b res_valid %b", req_ready, res_valid));
      if ((^{axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}) === 1'bx)
        report($sformatf("awready wready arready bvalid rvalid %b%b%b%b%b",
                         axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      if ((^{tile_slot_free, tile_res_valid}) === 1'bx)
        report($sformatf("tile slot_free %b res_valid %b", tile_slot_free, tile_res_valid));
      for (int core = 0; core < CORES; core++) begin
        if (res_valid[core] === 1'b1) begin
          results[core]++;
          if (!results_expected)
            report($sformatf("result on core %0d with no request made", core));
          if (res_data[core][36:32] !== 5'(core + 1))
            report($sformatf("core %0d result tag %b, expected %0d", core, res_data[core][36:32], core + 1));
        end
      end
    end
  end

  // Drop each request once it is taken.
  always @(posedge core_clk) begin
    for (int core = 0; core < CORES; core++) begin
      if (req_valid[core] && req_ready[core])
        accepted[core] = 1'b1;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (axi_arready !== 1'b1);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1)
      @(posedge cfg_clk);
    data = axi_rdata;
    response = axi_rresp;
    @(posedge cfg_clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wvalid = 1'b1;
    do
      @(posedge cfg_clk);
    while (axi_awready !== 1'b1 || axi_wready !== 1'b1);
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1)
      @(posedge cfg_clk);
    response = axi_bresp;
    @(posedge cfg_clk);
  endtask

  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    $display("reset-sim: sfu_top, both resets held for %0d core_clk cycles", RESET_CYCLES);
    for (int core = 0; core < CORES; core++)
      req_data[core] = '0;

    // both resets with the clocks running
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge core_clk);
    expect_controls("in reset", 1'b0, 1'b0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("reset-sim: resets released in cycle %0d", cycle);

    // idle after reset
    repeat (IDLE_CYCLES) @(negedge core_clk);
    expect_controls("idle after reset", 1'b1, 1'b1);

    // Send one request on every core. The table is not loaded, so only the tags of the results are compared.
    for (int core = 0; core < CORES; core++) begin
      req_data[core] = {5'(core + 1), PROBE_FUNC, 32'd0, PROBE_A};
      results[core] = 0;
      accepted[core] = 1'b0;
    end
    results_expected = 1'b1;
    req_valid = '1;
    $display("reset-sim: one request on every core in cycle %0d", cycle);
    for (int wait_cycles = 0; wait_cycles < RESULT_TIMEOUT; wait_cycles++) begin
      @(negedge core_clk);
      for (int core = 0; core < CORES; core++) begin
        if (accepted[core])
          req_valid[core] = 1'b0;
      end
    end
    for (int core = 0; core < CORES; core++) begin
      if (results[core] != 1)
        report($sformatf("core %0d got %0d results, expected 1", core, results[core]));
    end

    // configuration port
    $display("reset-sim: AXI4-Lite accesses from cycle %0d", cycle);
    axi_read(ADDRESS_ID, data, response);
    if (data !== ID_VALUE || response !== 2'b00)
      report($sformatf("ID read %h response %b, expected %h OKAY", data, response, ID_VALUE));
    axi_write(ADDRESS_LANE_SEL, 32'd2, response);
    if (response !== 2'b00)
      report($sformatf("LANE_SEL write response %b, expected OKAY", response));
    axi_read(ADDRESS_LANE_SEL, data, response);
    if (data !== 32'd2 || response !== 2'b00)
      report($sformatf("LANE_SEL read %h response %b, expected 2 OKAY", data, response));
    axi_read(ADDRESS_STATUS, data, response);
    if (data !== 32'd0 || response !== 2'b00)
      report($sformatf("STATUS read %h response %b, expected 0 OKAY", data, response));

    repeat (4) @(negedge core_clk);
    expect_controls("idle at the end", 1'b1, 1'b1);
    if (errors == 0)
      $display("reset-sim: sfu_top PASS (%0d cycles)", cycle);
    else
      $display("reset-sim: sfu_top FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * CORE_PERIOD_NS);
    $display("reset-sim: sfu_top FAIL (watchdog after %0d cycles)", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
