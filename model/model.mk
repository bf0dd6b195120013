# model targets

MODEL_PYTHON ?= python3
TILE_BUILD := $(BUILD)/tile

.PHONY: model-table model-check tile-test

# regenerate the coefficient table (the committed tables/sfu_coeff.hex)
model-table:
	$(MODEL_PYTHON) model/gen_table.py --processes $(THREADS) tables/sfu_coeff.hex

# model accuracy against double precision and exact arithmetic
model-check:
	$(MODEL_PYTHON) model/check_accuracy.py --processes $(THREADS)

# tile testbench: vectors from the model, Verilator build and run in $(TILE_BUILD)
TILE_TEST_SEED ?= 1
TILE_TEST_SOURCES := rtl/common/sfu_pkg.sv rtl/common/sfu_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
                     $(sort $(wildcard rtl/tile/*.sv)) tests/tile/sfu_tile_tb.sv

tile-test:
	@mkdir -p $(TILE_BUILD)
	$(MODEL_PYTHON) tests/tile/gen_vectors.py --seed $(TILE_TEST_SEED) $(TILE_BUILD)/vectors.hex
	verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module sfu_tile_tb --Mdir $(TILE_BUILD)/obj -o sfu_tile_tb $(TILE_TEST_SOURCES) > $(TILE_BUILD)/build.log
	$(TILE_BUILD)/obj/sfu_tile_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(TILE_TEST_SEED) +vectors=$(TILE_BUILD)/vectors.hex +seed=$(TILE_TEST_SEED) | tee $(TILE_BUILD)/sim.log
	@grep -v "^- " $(TILE_BUILD)/sim.log | tail -n 1 | grep -q "^BENCH PASS$$"
