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
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

endmodule
