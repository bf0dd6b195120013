# top back end: clock tree, routing, final database and GDS

# Every back-end stage runs OpenROAD on eight threads, so that repeated runs give the same database.
TOP_BACKEND_THREADS := 8
TOP_WORK := $(FLOW_WORK)/sfu_top
TOP_TILE_WORK := $(FLOW_WORK)/sfu_tile
TOP_KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-top grt-top route-top eco-top eco2-top eco3-top eco4-top eco5-top eco6-top final-top gds-top backend-top

cts-top: $(TOP_WORK)/6_1_cts.odb
grt-top: $(TOP_WORK)/6_2_grt.odb
route-top: $(TOP_WORK)/6_3_route.odb
eco-top: $(TOP_WORK)/6_4_eco.odb
eco2-top: $(TOP_WORK)/6_5_eco.odb
eco3-top: $(TOP_WORK)/6_6_eco.odb
eco4-top: $(TOP_WORK)/6_7_eco.odb
eco5-top: $(TOP_WORK)/6_8_eco.odb
eco6-top: $(TOP_WORK)/6_9_eco.odb
final-top: $(TOP_WORK)/6_final.odb
gds-top: $(TOP_WORK)/6_final.gds
backend-top: gds-top

# OpenROAD stages
$(eval $(call stage,sfu_top,6_1_cts,flow/top_cts.tcl,$(TOP_WORK)/5_place.odb flow/corners.tcl flow/scan_reorder.tcl flow/clock_report.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_2_grt,flow/top_global_route.tcl,$(TOP_WORK)/6_1_cts.odb flow/corners.tcl flow/clock_report.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_3_route,flow/top_detail_route.tcl,$(TOP_WORK)/6_2_grt.odb))
$(eval $(call stage,sfu_top,6_4_eco,flow/eco.tcl,$(TOP_WORK)/6_3_route.odb flow/corners.tcl flow/route_check.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
# The first ECO round swaps cells in place and keeps every wire; the second repairs slew and capacitance with a 5%
# margin, setup, hold, and hold with a 20 ps margin on the paths from the ports and the tiles, on the first round's
# extracted wires, and routes what it changes; the third swaps the drivers of pins that the second round's route left
# over their slew limit, gives a repeater to each net that a swap does not bring within it, and routes those nets; the
# fourth trims the clock skew by swaps in place; the fifth repairs hold with a 17 ps margin on the paths from the
# ports and the tiles, for the pool's flat timing, and routes its buffers; the sixth swaps, in place, the repeaters
# from an input port to a tile pin that has less than 45 ps of setup slack at SS. The third and fifth route only when
# they add cells. The final database is made from the sixth.
$(eval $(call stage,sfu_top,6_5_eco,flow/eco.tcl,$(TOP_WORK)/6_4_eco.odb flow/corners.tcl flow/route_check.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_6_eco,flow/eco_slew.tcl,$(TOP_WORK)/6_5_eco.odb $(TOP_WORK)/6_5_eco.spef flow/corners.tcl flow/route_check.tcl flow/eco_route.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_7_eco,flow/eco_skew.tcl,$(TOP_WORK)/6_6_eco.odb flow/corners.tcl flow/route_check.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_8_eco,flow/eco_hold.tcl,$(TOP_WORK)/6_7_eco.odb flow/corners.tcl flow/route_check.tcl flow/eco_route.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_9_eco,flow/eco_tile_inputs.tcl,$(TOP_WORK)/6_8_eco.odb flow/corners.tcl flow/route_check.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))
$(eval $(call stage,sfu_top,6_final,flow/top_finish.tcl,$(TOP_WORK)/6_9_eco.odb flow/corners.tcl flow/route_check.tcl \
  constraints/sfu_top.sdc $(TILE_VIEWS)))

$(foreach stage,6_1_cts 6_2_grt 6_final,$(eval $(TOP_WORK)/$(stage).odb: FLOW_THREADS := $(TOP_BACKEND_THREADS)))

# Detailed routing, and the ECO's, runs alone, on fourteen threads.
$(TOP_WORK)/6_3_route.odb $(TOP_WORK)/6_4_eco.odb $(TOP_WORK)/6_5_eco.odb $(TOP_WORK)/6_6_eco.odb $(TOP_WORK)/6_8_eco.odb: FLOW_THREADS := 14
$(TOP_WORK)/6_7_eco.odb $(TOP_WORK)/6_9_eco.odb: FLOW_THREADS := $(TOP_BACKEND_THREADS)

$(TOP_WORK)/6_final.def $(TOP_WORK)/6_final.v $(TOP_WORK)/6_final.spef: $(TOP_WORK)/6_final.odb
$(TOP_WORK)/6_5_eco.spef: $(TOP_WORK)/6_5_eco.odb

# KLayout technology with the kit's LEFs and both macros' abstracts. Their paths count from the DEF's folder.
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_KIT)/lef/fakeram_256x64.lef $(TOP_TILE_WORK)/sfu_tile.lef
TOP_CELL_GDS := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_WORK)/top_backend/klayout.lyt: $(TOP_KIT)/KLayout/asap7.lyt $(TOP_TILE_WORK)/sfu_tile.lef
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TOP_LEFS) \
	  --reference-dir $(TOP_WORK)

# Stream the DEF with the platform's layer map, and merge the cells' layouts and the routed tile, keeping them as
# instances. The kit ships no layout for fakeram_256x64, so its cell stays empty.
# The GDS names the final database as well as the DEF, as the tile's does.
$(TOP_WORK)/6_final.gds: $(TOP_WORK)/6_final.odb $(TOP_WORK)/6_final.def $(FLOW_WORK)/top_backend/klayout.lyt \
  $(TOP_TILE_WORK)/6_final.gds
	@echo "flow: sfu_top 6_final.gds"
	GDS_ALLOW_EMPTY=fakeram_256x64 klayout -zz -rd design_name=sfu_top -rd in_def=$(TOP_WORK)/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_WORK)/6_final.gds" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_WORK)/top_backend/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/logs/6_gds.log 2>&1 || (tail -20 $(TOP_WORK)/logs/6_gds.log; false)
	@grep -E "ERROR|WARNING|All LEF cells" $(TOP_WORK)/logs/6_gds.log
