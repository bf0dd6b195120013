# Project checks that sign-off does not make: reset and scan simulation, SLVT share

# Each check reads the placed netlists by default. Point these at the final netlists once they exist.
CHECK_TILE_NETLIST ?= $(BUILD)/sfu_tile/5_place.v
CHECK_TOP_NETLIST ?= $(BUILD)/sfu_top/5_place.v
CHECK_WORK ?= $(BUILD)/scripts
CHECK_JOBS ?= $(THREADS)
CHECK_TIMEOUT ?= 3600
RESET_SIM_SOURCES ?= rtl netlist
SLVT_LIMIT ?= 35

.PHONY: reset-sim scan-sim slvt-share project-checks

project-checks: reset-sim scan-sim slvt-share

# Print the time of each check after its verdict.
timed = start=$$(date +%s); $1; status=$$?; echo "$2: $$(( $$(date +%s) - start )) s"; exit $$status

reset-sim:
	@$(call timed,TMPDIR=/tmp tclsh scripts/reset_sim.tcl -rtl rtl -sources "$(RESET_SIM_SOURCES)" \
	  -tile $(CHECK_TILE_NETLIST) -top $(CHECK_TOP_NETLIST) -work $(CHECK_WORK)/reset \
	  -jobs $(CHECK_JOBS) -timeout $(CHECK_TIMEOUT),reset-sim)

scan-sim:
	@$(call timed,TMPDIR=/tmp tclsh scripts/scan_sim.tcl -tile $(CHECK_TILE_NETLIST) -top $(CHECK_TOP_NETLIST) \
	  -work $(CHECK_WORK)/scan -timeout $(CHECK_TIMEOUT),scan-sim)

slvt-share:
	@$(call timed,tclsh scripts/slvt_share.tcl -tile $(CHECK_TILE_NETLIST) -top $(CHECK_TOP_NETLIST) \
	  -limit $(SLVT_LIMIT),slvt-share)

# Own checks on the final databases, netlists and parasitics of both levels
FINAL_TILE_NETLIST ?= $(BUILD)/sfu_tile/6_final.v
FINAL_TOP_NETLIST ?= $(BUILD)/sfu_top/6_final.v
FINAL_TILE_SPEF ?= $(BUILD)/sfu_tile/6_final.spef
FINAL_TOP_SPEF ?= $(BUILD)/sfu_top/6_final.spef
FINAL_TILE_ODB ?= $(BUILD)/sfu_tile/6_final.odb
FINAL_TOP_ODB ?= $(BUILD)/sfu_top/6_final.odb
OWN_CHECKS ?= $(BUILD)/checks
OWN_CHECK_TARGETS := flat-timing power-ratio floorplan-final reset-sim-final scan-sim-final slvt-share-final

.PHONY: flat-timing power-ratio floorplan-final reset-sim-final scan-sim-final slvt-share-final own-checks

# Two sessions of two threads each, so that the four modes and corners take the pinned thread count.
flat-timing:
	@$(call timed,TMPDIR=/tmp tclsh scripts/flat_timing.tcl -top $(FINAL_TOP_NETLIST) -tile $(FINAL_TILE_NETLIST) \
	  -top-spef $(FINAL_TOP_SPEF) -tile-spef $(FINAL_TILE_SPEF) -work $(OWN_CHECKS)/flat_timing \
	  -jobs 2 -threads $$(( $(CHECK_JOBS) / 2 > 0 ? $(CHECK_JOBS) / 2 : 1 )) -timeout $(CHECK_TIMEOUT),flat-timing)

power-ratio:
	@$(call timed,TMPDIR=/tmp tclsh scripts/power_ratio.tcl -top $(FINAL_TOP_NETLIST) -tile $(FINAL_TILE_NETLIST) \
	  -top-spef $(FINAL_TOP_SPEF) -tile-spef $(FINAL_TILE_SPEF) -work $(OWN_CHECKS)/power \
	  -threads $(CHECK_JOBS) -timeout $(CHECK_TIMEOUT),power-ratio)

# utilization, channels, pins and chains of both routed levels
floorplan-final:
	@mkdir -p $(OWN_CHECKS)
	@start=$$(date +%s); failed=0; \
	for entry in sfu_tile:$(FINAL_TILE_ODB) sfu_top:$(FINAL_TOP_ODB); do \
	  SFU_LEVEL=$${entry%%:*} SFU_ODB=$${entry#*:} SFU_TILE_VIEWS=$(BUILD)/sfu_tile TMPDIR=/tmp \
	    timeout $(CHECK_TIMEOUT) openroad -exit -no_init -threads $(CHECK_JOBS) -log $(OWN_CHECKS)/floorplan_$${entry%%:*}.log \
	    scripts/check_floorplan.tcl > /dev/null 2>&1 || failed=1; \
	  grep -E "^(check|FAIL)" $(OWN_CHECKS)/floorplan_$${entry%%:*}.log \
	    || { echo "check: FAIL ($${entry%%:*}, no output)"; failed=1; }; \
	done; \
	echo "floorplan-final: $$(( $$(date +%s) - start )) s"; exit $$failed

reset-sim-final:
	@$(MAKE) --no-print-directory reset-sim RESET_SIM_SOURCES=netlist CHECK_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	  CHECK_TOP_NETLIST=$(FINAL_TOP_NETLIST) CHECK_WORK=$(OWN_CHECKS)

scan-sim-final:
	@$(MAKE) --no-print-directory scan-sim CHECK_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	  CHECK_TOP_NETLIST=$(FINAL_TOP_NETLIST) CHECK_WORK=$(OWN_CHECKS)

slvt-share-final:
	@$(MAKE) --no-print-directory slvt-share CHECK_TILE_NETLIST=$(FINAL_TILE_NETLIST) \
	  CHECK_TOP_NETLIST=$(FINAL_TOP_NETLIST)

# Run every own check on the final files, one after the other, and collect each result line. A check that stops
# without a result line counts as failed.
own-checks:
	@mkdir -p $(OWN_CHECKS)
	@summary=$(OWN_CHECKS)/summary.txt; : > $$summary; failed=0; \
	for target in $(OWN_CHECK_TARGETS); do \
	  echo "own-checks: $$target"; \
	  $(MAKE) --no-print-directory $$target 2>&1 | tee $(OWN_CHECKS)/$$target.log; status=$${PIPESTATUS[0]}; \
	  lines=$$(grep -E "^[a-z-]+: (PASS|FAIL)( |$$)" $(OWN_CHECKS)/$$target.log | sed "s/^check:/$$target:/"); \
	  if [ -z "$$lines" ]; then lines="$$target: FAIL (no result line, exit status $$status)"; fi; \
	  if [ $$status -ne 0 ] || echo "$$lines" | grep -q ": FAIL"; then failed=$$((failed + 1)); fi; \
	  echo "$$lines" >> $$summary; \
	done; \
	echo "own-checks: $$failed of $(words $(OWN_CHECK_TARGETS)) checks failed, results in $$summary"; \
	cat $$summary; \
	test $$failed -eq 0
