# Huaraz-SFU build

SHELL := /bin/bash
export TMPDIR ?= /tmp
BUILD ?= build
THREADS ?= 4
SIGNOFF_THREADS ?= 8

.PHONY: all test ci ci-model ci-function signoff
all: test
test: ci

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include flow/backend.mk
include flow/top_backend.mk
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

# Rebuild both levels from the sources to GDS, run the sign-off command on each and the project's own checks on the
# final files, and write the hand-off views. Every step runs, and the target fails if any of them failed.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory gds-tile views-tile || failed="$$failed tile-flow"; \
	$(SIGNOFF) run signoff/sfu_tile.toml -j $(BACKEND_THREADS) --out $(BUILD)/signoff/sfu_tile || failed="$$failed sfu_tile"; \
	$(MAKE) --no-print-directory gds-top || failed="$$failed top-flow"; \
	$(SIGNOFF) run signoff/sfu_top.toml -j $(BACKEND_THREADS) --out $(BUILD)/signoff/sfu_top || failed="$$failed sfu_top"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory handoff route-images || failed="$$failed handoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"
