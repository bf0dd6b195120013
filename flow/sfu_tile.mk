# Huaraz-SFU tile synthesis settings for OpenROAD-flow-scripts
# PROJECT_ROOT is passed in by flow/flow.mk.

export DESIGN_NAME = sfu_tile
export DESIGN_NICKNAME = sfu_tile
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/sfu_pkg.sv \
                       $(PROJECT_ROOT)/rtl/common/sfu_clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/sfu_tile.sdc
export SYNTH_HDL_FRONTEND = slang

# Map for the slow corner with LVT first, so flip-flops and clock buffers come out LVT. The stock adder map (FAx1,
# HAxp5) leaves 8x8 multipliers about 160 ps short of 800 MHz, so adders go through ABC instead.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SYNTH_ARGS stays empty. With -noabc the tile came out at 28,308 cells against 27,979, and 3.3 ps short after
# placement against 0.9 ps, in about the same time.

# Keep every module, so that cells carry their unit's name and the report counts cells by unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
