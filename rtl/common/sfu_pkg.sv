// Huaraz-SFU shared definitions

package sfu_pkg;

  // function codes
  localparam logic [2:0] FUNC_DIV   = 3'd0;
  localparam logic [2:0] FUNC_SQRT  = 3'd1;
  localparam logic [2:0] FUNC_RECIP = 3'd2;
  localparam logic [2:0] FUNC_RSQRT = 3'd3;
  localparam logic [2:0] FUNC_EXP2  = 3'd4;
  localparam logic [2:0] FUNC_LOG2  = 3'd5;

  // coefficient table numbers, the upper two address bits
  localparam logic [1:0] TABLE_RECIP = 2'd0;
  localparam logic [1:0] TABLE_RSQRT = 2'd1;
  localparam logic [1:0] TABLE_EXP2  = 2'd2;
  localparam logic [1:0] TABLE_LOG2  = 2'd3;

  // request and result words
  localparam int REQ_WIDTH = 72;
  localparam int RES_WIDTH = 42;
  localparam int TAG_WIDTH = 5;
  localparam int CORES = 8;
  localparam int TILES = 8;

  // dispatch lane word: {coeff[63:0], core[2:0], tag[4:0], func[2:0], b[31:0], a[31:0]}
  localparam int LANE_A     = 0;
  localparam int LANE_B     = 32;
  localparam int LANE_FUNC  = 64;
  localparam int LANE_TAG   = 67;
  localparam int LANE_CORE  = 72;
  localparam int LANE_COEFF = 75;
  localparam int LANE_WIDTH = 139;
  localparam int BUS_LANES  = 4;
  localparam int BUS_WIDTH  = BUS_LANES * LANE_WIDTH;

  // scan chains
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CHAINS  = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

endpackage
