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
