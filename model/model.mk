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
