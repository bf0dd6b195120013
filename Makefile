# Huaraz-SFU build

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4
SIGNOFF_THREADS ?= 8

.PHONY: all test ci ci-model ci-function
all: test
test: ci

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk

# the checks that run on every landing, in about 20 minutes on 8 threads
ci: ci-model ci-function ci-flow ci-early

# model accuracy, bench cases up to date, tile unit bench
ci-model:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory bench-cases-check
	$(MAKE) --no-print-directory tile-test

# sign-off's source checks of both levels: lock, design description, bench, coverage and mutants
ci-function:
	signoff run signoff/sfu_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_tile_function
	signoff run signoff/sfu_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_top_function
