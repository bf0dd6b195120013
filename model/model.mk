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

# tile testbench: vectors from the model, Verilator build, then one run on each table, all in $(TILE_BUILD).
# Besides the generated table, the tables are seeded: random words, coefficients at their limits, and the
# generated table with one bit flipped in every word.
TILE_TEST_SEED ?= 1
TILE_TEST_SOURCES := rtl/common/sfu_pkg.sv rtl/common/sfu_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
                     $(sort $(wildcard rtl/tile/*.sv)) tests/tile/sfu_tile_tb.sv
TILE_TEST_TABLES := generated random extreme flipped

tile-test:
	@mkdir -p $(TILE_BUILD)
	$(MODEL_PYTHON) tests/tile/random_table.py --seed $(TILE_TEST_SEED) $(TILE_BUILD)/table_random.hex
	$(MODEL_PYTHON) tests/tile/random_table.py --seed $(TILE_TEST_SEED) --extremes $(TILE_BUILD)/table_extreme.hex
	$(MODEL_PYTHON) tests/tile/random_table.py --seed $(TILE_TEST_SEED) --flips 256 $(TILE_BUILD)/table_flipped.hex
	$(MODEL_PYTHON) tests/tile/gen_vectors.py --seed $(TILE_TEST_SEED) $(TILE_BUILD)/vectors_generated.hex
	$(MODEL_PYTHON) tests/tile/gen_vectors.py --seed $(TILE_TEST_SEED) --table $(TILE_BUILD)/table_random.hex \
	  $(TILE_BUILD)/vectors_random.hex
	$(MODEL_PYTHON) tests/tile/gen_vectors.py --seed $(TILE_TEST_SEED) --table $(TILE_BUILD)/table_extreme.hex \
	  $(TILE_BUILD)/vectors_extreme.hex
	$(MODEL_PYTHON) tests/tile/gen_vectors.py --seed $(TILE_TEST_SEED) --table $(TILE_BUILD)/table_flipped.hex \
	  $(TILE_BUILD)/vectors_flipped.hex
	verilator --binary --timing --assert --x-initial unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module sfu_tile_tb --Mdir $(TILE_BUILD)/obj -o sfu_tile_tb $(TILE_TEST_SOURCES) > $(TILE_BUILD)/build.log
	@failed=0; \
	for table in $(TILE_TEST_TABLES); do \
	  echo "tile-test: $$table table"; \
	  $(TILE_BUILD)/obj/sfu_tile_tb +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(TILE_TEST_SEED) \
	    +vectors=$(TILE_BUILD)/vectors_$$table.hex +seed=$(TILE_TEST_SEED) | tee $(TILE_BUILD)/sim_$$table.log; \
	  grep -v "^- " $(TILE_BUILD)/sim_$$table.log | tail -n 1 | grep -q "^BENCH PASS$$" || failed=$$((failed + 1)); \
	done; \
	echo "tile-test: $$failed of $(words $(TILE_TEST_TABLES)) runs failed"; \
	test $$failed -eq 0
