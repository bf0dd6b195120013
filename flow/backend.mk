# tile back end: clock tree, routing, final database, GDS and sign-off

# Every back-end stage runs OpenROAD on twelve threads, so that repeated runs give the same database.
BACKEND_THREADS := 12
TILE_WORK := $(FLOW_WORK)/sfu_tile
ASAP7 := $(FLOW_HOME)/platforms/asap7

.PHONY: cts-tile grt-tile route-tile eco-tile final-tile gds-tile backend-tile signoff-tile

cts-tile: $(TILE_WORK)/6_1_cts.odb
grt-tile: $(TILE_WORK)/6_2_grt.odb
route-tile: $(TILE_WORK)/6_3_route.odb
eco-tile: $(TILE_WORK)/6_4_eco.odb
final-tile: $(TILE_WORK)/6_final.odb
gds-tile: $(TILE_WORK)/6_final.gds
backend-tile: gds-tile

# OpenROAD stages
$(eval $(call stage,sfu_tile,6_1_cts,flow/tile_cts.tcl,$(TILE_WORK)/5_place.odb flow/corners.tcl flow/scan_reorder.tcl \
  constraints/sfu_tile.sdc))
$(eval $(call stage,sfu_tile,6_2_grt,flow/tile_global_route.tcl,$(TILE_WORK)/6_1_cts.odb flow/corners.tcl constraints/sfu_tile.sdc))
$(eval $(call stage,sfu_tile,6_3_route,flow/tile_detail_route.tcl,$(TILE_WORK)/6_2_grt.odb))
$(eval $(call stage,sfu_tile,6_4_eco,flow/eco.tcl,$(TILE_WORK)/6_3_route.odb flow/corners.tcl flow/route_check.tcl constraints/sfu_tile.sdc))
$(eval $(call stage,sfu_tile,6_final,flow/tile_finish.tcl,$(TILE_WORK)/6_4_eco.odb flow/corners.tcl constraints/sfu_tile.sdc))

$(foreach stage,6_1_cts 6_2_grt 6_3_route 6_4_eco 6_final,$(eval $(TILE_WORK)/$(stage).odb: FLOW_THREADS := $(BACKEND_THREADS)))

$(TILE_WORK)/6_final.def $(TILE_WORK)/6_final.v $(TILE_WORK)/6_final.spef: $(TILE_WORK)/6_final.odb

# KLayout technology with the kit's LEFs, whose paths count from the DEF's folder
TILE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_CELL_GDS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_WORK)/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --lef-files $(TILE_LEFS) \
	  --reference-dir $(TILE_WORK)

# Stream the DEF with the platform's layer map and merge the cells' layouts, keeping them as instances.
# KLayout also reads every LEF beside the DEF, so the abstracts of an earlier build go first; a new DEF rewrites them.
# The DEF's rule has no recipe, so make takes a DEF that was rewritten by a new final stage as unchanged: the GDS
# names the final database too.
$(TILE_WORK)/6_final.gds: $(TILE_WORK)/6_final.odb $(TILE_WORK)/6_final.def $(TILE_WORK)/klayout.lyt
	@echo "flow: sfu_tile 6_final.gds"
	rm -f $(TILE_WORK)/sfu_tile*.lef
	klayout -zz -rd design_name=sfu_tile -rd in_def=$(TILE_WORK)/6_final.def -rd in_files="$(TILE_CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_WORK)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE_WORK)/logs/6_gds.log 2>&1 || (tail -20 $(TILE_WORK)/logs/6_gds.log; false)
	@grep -E "ERROR|All LEF cells" $(TILE_WORK)/logs/6_gds.log

# whole sign-off run of the tile
signoff-tile: $(TILE_WORK)/6_final.gds
	$(SIGNOFF) run signoff/sfu_tile.toml -j $(BACKEND_THREADS) --out $(FLOW_WORK)/signoff/sfu_tile

# top views for chip integration, one session a corner
TOP_WORK := $(FLOW_WORK)/sfu_top
TOP_VIEWS := $(TOP_WORK)/sfu_top.lef $(foreach corner,slow typical fast,$(TOP_WORK)/sfu_top_$(corner).lib)

$(TOP_WORK)/views.key: FORCE flow/views.tcl flow/tile_abstract.py flow/common.tcl flow/sfu_top.tcl \
  constraints/sfu_top.sdc \
  $(TOP_WORK)/6_final.odb $(TOP_WORK)/6_final.spef $(TILE_VIEWS)
	$(write_key)
$(TOP_WORK)/views.done: $(TOP_WORK)/views.key
	$(call openroad,sfu_top,6_views_slow,flow/views.tcl,slow)
	$(call openroad,sfu_top,6_views_typical,flow/views.tcl,typical)
	$(call openroad,sfu_top,6_views_fast,flow/views.tcl,fast)
	@touch $@
$(TOP_VIEWS): $(TOP_WORK)/views.done

# hand-off views of the pool: GDS, LEF, Liberty, netlists, parasitics and constraints
# The platform's extraction rules hold one RC model, so one SPEF of each level serves every corner.
HANDOFF := $(FLOW_WORK)/handoff
.PHONY: handoff
handoff: $(TOP_WORK)/6_final.gds $(TOP_VIEWS) $(TOP_WORK)/6_final.def $(TOP_WORK)/6_final.v $(TOP_WORK)/6_final.spef \
  $(TILE_WORK)/6_final.v $(TILE_WORK)/6_final.spef constraints/sfu_top.sdc flow/handoff_lef.py flow/bumps.py \
  flow/handoff_sdc.tcl
	@echo "handoff: views of the pool in $(HANDOFF)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP_WORK)/6_final.gds $(HANDOFF)/sfu_top.gds
	python3 flow/handoff_lef.py $(TOP_WORK)/sfu_top.lef $(TOP_WORK)/6_final.def $(HANDOFF)/sfu_top.lef
	cp $(filter %.lib,$(TOP_VIEWS)) $(HANDOFF)/
	cp $(TOP_WORK)/6_final.v $(HANDOFF)/sfu_top.v
	cp $(TILE_WORK)/6_final.v $(HANDOFF)/sfu_tile.v
	cp $(TOP_WORK)/6_final.spef $(HANDOFF)/sfu_top.spef
	cp $(TILE_WORK)/6_final.spef $(HANDOFF)/sfu_tile.spef
	tclsh flow/handoff_sdc.tcl constraints/sfu_top.sdc func $(HANDOFF)/sfu_top_func.sdc
	tclsh flow/handoff_sdc.tcl constraints/sfu_top.sdc shift $(HANDOFF)/sfu_top_shift.sdc
	@ls -l $(HANDOFF)

# routed layout pictures, wires of each level's own cell on M2 to M9
.PHONY: route-images
route-images: $(TILE_WORK)/sfu_tile_route.png $(FLOW_WORK)/sfu_top/sfu_top_route.png
$(foreach level,sfu_tile sfu_top,$(eval $(FLOW_WORK)/$(level)/$(level)_route.png: $(FLOW_WORK)/$(level)/6_final.gds flow/route_image.py))
$(FLOW_WORK)/%_route.png:
	klayout -b -r flow/route_image.py -rd gds=$< -rd image=$@
