// Huaraz-SFU top

module sfu_top
  import sfu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // requests
  input  logic        core0_req_valid,
  input  logic [71:0] core0_req_data,
  output logic        core0_req_ready,
  input  logic        core1_req_valid,
  input  logic [71:0] core1_req_data,
  output logic        core1_req_ready,
  input  logic        core2_req_valid,
  input  logic [71:0] core2_req_data,
  output logic        core2_req_ready,
  input  logic        core3_req_valid,
  input  logic [71:0] core3_req_data,
  output logic        core3_req_ready,
  input  logic        core4_req_valid,
  input  logic [71:0] core4_req_data,
  output logic        core4_req_ready,
  input  logic        core5_req_valid,
  input  logic [71:0] core5_req_data,
  output logic        core5_req_ready,
  input  logic        core6_req_valid,
  input  logic [71:0] core6_req_data,
  output logic        core6_req_ready,
  input  logic        core7_req_valid,
  input  logic [71:0] core7_req_data,
  output logic        core7_req_ready,

  // results
  output logic        core0_res_valid,
  output logic [41:0] core0_res_data,
  input  logic        core0_res_ready,
  output logic        core1_res_valid,
  output logic [41:0] core1_res_data,
  input  logic        core1_res_ready,
  output logic        core2_res_valid,
  output logic [41:0] core2_res_data,
  input  logic        core2_res_ready,
  output logic        core3_res_valid,
  output logic [41:0] core3_res_data,
  input  logic        core3_res_ready,
  output logic        core4_res_valid,
  output logic [41:0] core4_res_data,
  input  logic        core4_res_ready,
  output logic        core5_res_valid,
  output logic [41:0] core5_res_data,
  input  logic        core5_res_ready,
  output logic        core6_res_valid,
  output logic [41:0] core6_res_data,
  input  logic        core6_res_ready,
  output logic        core7_res_valid,
  output logic [41:0] core7_res_data,
  input  logic        core7_res_ready,

  // AXI4-Lite configuration port on cfg_clk
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // the window and the registers are written whole, so the strobes are not read
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // scan: chains 0 to 31 run through the tiles (4 t + k), 32 to 39 through the top on core_clk
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the top's own chains are stitched after placement
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic        scan_cfg_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_cfg_out
);

  // Fail elaboration on a lane count outside the specification's range of 3 to 4.
  if (LANES < 3 || LANES > BUS_LANES) begin : g_lanes_check
    $error("sfu_top: LANES must be 3 or 4");
  end

  // Register the synchronized core reset once for the tiles and once more for the top, which matches the tiles' own
  // register, so that the whole core domain leaves reset in the same cycle.
  logic core_sync_n;
  logic core_tile_rst_n;
  logic core_top_rst_n;
  logic core_reset;
  logic core_reset_next;

  sfu_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_tile_rst_n <= core_sync_n;
    core_top_rst_n <= core_tile_rst_n;
  end

  assign core_reset = ~core_top_rst_n;
  assign core_reset_next = ~core_tile_rst_n;

  // synchronize the configuration reset
  logic cfg_sync_n;
  logic cfg_slave_rst_n;
  logic cfg_reset;
  logic cfg_reset_next;

  sfu_sync u_cfg_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_slave_rst_n <= cfg_sync_n;
  end

  assign cfg_reset = ~cfg_slave_rst_n;
  assign cfg_reset_next = ~cfg_sync_n;

  // gather the core ports
  logic [CORES-1:0]                req_valid;
  logic [CORES-1:0][REQ_WIDTH-1:0] req_data;
  logic [CORES-1:0]                req_ready;
  logic [CORES-1:0]                res_valid;
  logic [CORES-1:0][RES_WIDTH-1:0] res_data;
  logic [CORES-1:0]                res_ready;

  assign req_valid[0] = core0_req_valid;
  assign req_valid[1] = core1_req_valid;
  assign req_valid[2] = core2_req_valid;
  assign req_valid[3] = core3_req_valid;
  assign req_valid[4] = core4_req_valid;
  assign req_valid[5] = core5_req_valid;
  assign req_valid[6] = core6_req_valid;
  assign req_valid[7] = core7_req_valid;
  assign req_data[0] = core0_req_data;
  assign req_data[1] = core1_req_data;
  assign req_data[2] = core2_req_data;
  assign req_data[3] = core3_req_data;
  assign req_data[4] = core4_req_data;
  assign req_data[5] = core5_req_data;
  assign req_data[6] = core6_req_data;
  assign req_data[7] = core7_req_data;
  assign res_ready[0] = core0_res_ready;
  assign res_ready[1] = core1_res_ready;
  assign res_ready[2] = core2_res_ready;
  assign res_ready[3] = core3_res_ready;
  assign res_ready[4] = core4_res_ready;
  assign res_ready[5] = core5_res_ready;
  assign res_ready[6] = core6_res_ready;
  assign res_ready[7] = core7_res_ready;
  assign core0_req_ready = req_ready[0];
  assign core1_req_ready = req_ready[1];
  assign core2_req_ready = req_ready[2];
  assign core3_req_ready = req_ready[3];
  assign core4_req_ready = req_ready[4];
  assign core5_req_ready = req_ready[5];
  assign core6_req_ready = req_ready[6];
  assign core7_req_ready = req_ready[7];
  assign core0_res_valid = res_valid[0];
  assign core1_res_valid = res_valid[1];
  assign core2_res_valid = res_valid[2];
  assign core3_res_valid = res_valid[3];
  assign core4_res_valid = res_valid[4];
  assign core5_res_valid = res_valid[5];
  assign core6_res_valid = res_valid[6];
  assign core7_res_valid = res_valid[7];
  assign core0_res_data = res_data[0];
  assign core1_res_data = res_data[1];
  assign core2_res_data = res_data[2];
  assign core3_res_data = res_data[3];
  assign core4_res_data = res_data[4];
  assign core5_res_data = res_data[5];
  assign core6_res_data = res_data[6];
  assign core7_res_data = res_data[7];

  // request ports
  logic [CORES-1:0]                head_valid;
  logic [CORES-1:0][REQ_WIDTH-1:0] head_data;
  logic [CORES-1:0][7:0]           head_address;
  logic [CORES-1:0]                grant;
  logic [CORES-1:0]                credit_available;
  logic [CORES-1:0]                credits_home;

  for (genvar c = 0; c < CORES; c++) begin : g_port
    sfu_request_port u_port (
      .clk           (core_clk),
      .reset         (core_reset),
      .reset_next    (core_reset_next),
      .scan_en       (scan_en),
      .request_valid (req_valid[c]),
      .request_data  (req_data[c]),
      .request_ready (req_ready[c]),
      .pop           (grant[c]),
      .head_valid    (head_valid[c]),
      .head_data     (head_data[c]),
      .head_address  (head_address[c])
    );
  end

  // request network
  logic [LANES-1:0]                 lane_free;
  logic [LANES-1:0]                 lane_access;
  logic [LANES-1:0]                 lane_grant;
  logic [LANES-1:0][LANE_COEFF-1:0] lane_operation;
  logic [LANES-1:0][7:0]            lane_address;

  sfu_request_network #(
    .LANES (LANES)
  ) u_network (
    .clk             (core_clk),
    .reset           (core_reset),
    .request         (head_valid & credit_available),
    .request_data    (head_data),
    .request_address (head_address),
    .lane_available  (lane_free & ~lane_access),
    .grant           (grant),
    .lane_grant      (lane_grant),
    .lane_operation  (lane_operation),
    .lane_address    (lane_address)
  );

  // coefficient window, core side
  logic                   window_request;
  logic                   window_write;
  logic [7:0]             window_address;
  logic [1:0]             window_lane;
  logic                   window_half;
  logic [63:0]            window_write_data;
  logic                   window_acknowledge;
  logic [31:0]            window_read_data;
  logic                   window_access_write;
  logic [LANES-1:0][63:0] lane_read_data;

  sfu_window #(
    .LANES (LANES)
  ) u_window (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .request        (window_request),
    .request_write  (window_write),
    .request_lane   (window_lane),
    .request_half   (window_half),
    .lane_access    (lane_access),
    .access_write   (window_access_write),
    .lane_read_data (lane_read_data),
    .acknowledge    (window_acknowledge),
    .read_data      (window_read_data)
  );

  // lanes
  logic [LANES-1:0]                 candidate_valid;
  logic [LANES-1:0]                 candidate_waiting;
  logic [LANES-1:0][LANE_WIDTH-1:0] candidate_word;
  logic [LANES-1:0]                 take;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    sfu_lane u_lane (
      .clk               (core_clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .grant             (lane_grant[k]),
      .grant_operation   (lane_operation[k]),
      .grant_address     (lane_address[k]),
      .window_access     (lane_access[k]),
      .window_write      (window_access_write),
      .window_address    (window_address),
      .window_data       (window_write_data),
      .read_data         (lane_read_data[k]),
      .candidate_valid   (candidate_valid[k]),
      .candidate_waiting (candidate_waiting[k]),
      .candidate_word    (candidate_word[k]),
      .take              (take[k]),
      .lane_free         (lane_free[k])
    );
  end

  // global stall, decided from the output buffers below
  logic stall_next;
  logic stall_q;

  // tile assignment and dispatch register
  logic [BUS_WIDTH-1:0]  disp_data;
  logic [TILES-1:0][2:0] disp_sel;
  logic [TILES-1:0]      slot_free;

  sfu_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stall_q           (stall_q),
    .candidate_valid   (candidate_valid),
    .candidate_waiting (candidate_waiting),
    .candidate_word    (candidate_word),
    .slot_free         (slot_free),
    .take              (take),
    .disp_data         (disp_data),
    .disp_sel          (disp_sel)
  );

  // tiles
  logic [TILES-1:0]                tile_res_valid;
  logic [TILES-1:0][RES_WIDTH-1:0] tile_res_data;
  logic [TILES-1:0][2:0]           tile_res_core;


  sfu_tile u_tile0 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[0]),
    .stall     (stall_next),
    .slot_free (slot_free[0]),
    .res_valid (tile_res_valid[0]),
    .res_data  (tile_res_data[0]),
    .res_core  (tile_res_core[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  sfu_tile u_tile1 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[1]),
    .stall     (stall_next),
    .slot_free (slot_free[1]),
    .res_valid (tile_res_valid[1]),
    .res_data  (tile_res_data[1]),
    .res_core  (tile_res_core[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  sfu_tile u_tile2 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[2]),
    .stall     (stall_next),
    .slot_free (slot_free[2]),
    .res_valid (tile_res_valid[2]),
    .res_data  (tile_res_data[2]),
    .res_core  (tile_res_core[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  sfu_tile u_tile3 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[3]),
    .stall     (stall_next),
    .slot_free (slot_free[3]),
    .res_valid (tile_res_valid[3]),
    .res_data  (tile_res_data[3]),
    .res_core  (tile_res_core[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  sfu_tile u_tile4 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[4]),
    .stall     (stall_next),
    .slot_free (slot_free[4]),
    .res_valid (tile_res_valid[4]),
    .res_data  (tile_res_data[4]),
    .res_core  (tile_res_core[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  sfu_tile u_tile5 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[5]),
    .stall     (stall_next),
    .slot_free (slot_free[5]),
    .res_valid (tile_res_valid[5]),
    .res_data  (tile_res_data[5]),
    .res_core  (tile_res_core[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  sfu_tile u_tile6 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[6]),
    .stall     (stall_next),
    .slot_free (slot_free[6]),
    .res_valid (tile_res_valid[6]),
    .res_data  (tile_res_data[6]),
    .res_core  (tile_res_core[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  sfu_tile u_tile7 (
    .core_clk  (core_clk),
    .rst_n     (core_tile_rst_n),
    .disp_data (disp_data),
    .disp_sel  (disp_sel[7]),
    .stall     (stall_next),
    .slot_free (slot_free[7]),
    .res_valid (tile_res_valid[7]),
    .res_data  (tile_res_data[7]),
    .res_core  (tile_res_core[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // Write each result into its tile's output buffer once. A result register held by the stall is written only when
  // the top's own stall copy has cleared.
  logic [TILES-1:0]                buffer_valid;
  logic [TILES-1:0][2:0]           buffer_core;
  logic [TILES-1:0][RES_WIDTH-1:0] buffer_data;
  logic [TILES-1:0]                buffer_take;
  logic [CORES-1:0][TILES-1:0]     queue_take;
  logic [TILES-1:0]                buffer_nearly_full;

  for (genvar t = 0; t < TILES; t++) begin : g_buffer
    sfu_output_buffer u_buffer (
      .clk            (core_clk),
      .reset          (core_reset),
      .scan_en        (scan_en),
      .write          (tile_res_valid[t] & ~stall_q),
      .write_word     ({tile_res_core[t], tile_res_data[t]}),
      .read           (buffer_take[t]),
      .head_valid     (buffer_valid[t]),
      .head_word      ({buffer_core[t], buffer_data[t]}),
      .nearly_full    (buffer_nearly_full[t])
    );
  end

  // global stall
  sfu_stall u_stall (
    .clk            (core_clk),
    .reset          (core_reset),
    .nearly_full    (buffer_nearly_full),
    .stall_next     (stall_next),
    .stall_q        (stall_q)
  );

  // Each buffer head belongs to exactly one core, so at most one queue takes it.
  always_comb begin
    buffer_take = '0;
    for (int c = 0; c < CORES; c++)
      buffer_take = buffer_take | queue_take[c];
  end

  // core result queues and credits
  for (genvar c = 0; c < CORES; c++) begin : g_queue
    sfu_result_queue #(
      .CORE (3'(c))
    ) u_queue (
      .clk              (core_clk),
      .reset            (core_reset),
      .reset_next       (core_reset_next),
      .scan_en          (scan_en),
      .buffer_valid     (buffer_valid),
      .buffer_core      (buffer_core),
      .buffer_data      (buffer_data),
      .buffer_take      (queue_take[c]),
      .grant            (grant[c]),
      .credit_available (credit_available[c]),
      .credits_home     (credits_home[c]),
      .res_valid        (res_valid[c]),
      .res_data         (res_data[c]),
      .res_ready        (res_ready[c])
    );
  end

  // An operation is in flight from its request buffer until its result port takes it.
  logic busy_q;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      busy_q <= 1'b0;
    else
      busy_q <= (|head_valid) | ~(&credits_home);
  end

  // configuration slave
  sfu_axi_slave #(
    .LANES (LANES)
  ) u_axi (
    .clk                (cfg_clk),
    .reset              (cfg_reset),
    .reset_next         (cfg_reset_next),
    .scan_en            (scan_en),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .core_in_reset      (~core_sync_n | ~core_tile_rst_n),
    .core_stall         (stall_q),
    .core_busy          (busy_q),
    .window_request     (window_request),
    .window_write       (window_write),
    .window_address     (window_address),
    .window_lane        (window_lane),
    .window_half        (window_half),
    .window_write_data  (window_write_data),
    .window_acknowledge (window_acknowledge),
    .window_read_data   (window_read_data)
  );

  // The top's chains and the cfg_clk chain are stitched after placement, so their outputs are tied low here.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;
  assign scan_cfg_out = 1'b0;


endmodule
