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
  input  logic [3:0]  axi_wstrb,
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
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic        scan_cfg_in,
  output logic        scan_cfg_out
);

endmodule
