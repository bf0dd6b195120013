# Huaraz-SFU top synthesis settings for OpenROAD-flow-scripts
# PROJECT_ROOT is passed in by flow/flow.mk.

export DESIGN_NAME = sfu_top
export DESIGN_NICKNAME = sfu_top
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sfu_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/sfu_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/common/sfu_sync.sv \
                       $(PROJECT_ROOT)/rtl/common/sfu_coeff_sram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sfu_top.sdc
export SYNTH_HDL_FRONTEND = slang

# The tile is hardened on its own and stands here as a black box. Its sources are read all the same, since the
# front end elaborates a black box's body.
export SYNTH_BLACKBOXES = sfu_tile
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/top_synth.tcl
export SFU_TILE_SOURCE = $(PROJECT_ROOT)/rtl/tile/sfu_tile.sv

# coefficient SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# same mapping as the tile
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
