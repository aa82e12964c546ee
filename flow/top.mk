TOP_BUILD ?= build/vwr_top
VIEWS_BUILD ?= build/views

# tile views for the top
# The views come from the routed tile, with its extracted wires and its clock
# tree. A placed database (TILE_VIEW_DB=build/vwr_tile/3_5_place_dp.odb) lets
# the top start earlier, with estimated wires and ideal clocks inside the
# tile. The database is named by its absolute path, so make compares its date
# but never runs the tile's own stages from here.
TILE_VIEW_DB ?= build/vwr_tile/final.odb
TILE_VIEW_SOURCE := $(abspath $(TILE_VIEW_DB))
TILE_VIEW_ROUTED := $(if $(filter final.odb,$(notdir $(TILE_VIEW_DB))),1,0)
TILE_VIEW_CLOCK_TREE := $(if $(filter 3_%,$(notdir $(TILE_VIEW_DB))),0,1)
TILE_VIEWS := $(VIEWS_BUILD)/vwr_tile.lef $(foreach corner,ss tt ff,$(VIEWS_BUILD)/vwr_tile_$(corner).lib)

# $(1) script, $(2) log name, $(3) extra environment
view_openroad = mkdir -p $(VIEWS_BUILD)/logs && \
	$(3) VIEW_DB=$(TILE_VIEW_SOURCE) VIEW_DIR=$(VIEWS_BUILD) VIEW_CLOCK_TREE=$(TILE_VIEW_CLOCK_TREE) VIEW_ROUTED=$(TILE_VIEW_ROUTED) \
	openroad -exit -no_init -threads 4 flow/views/$(1).tcl \
	> $(VIEWS_BUILD)/logs/$(2).log 2>&1 || { tail -n 40 $(VIEWS_BUILD)/logs/$(2).log; exit 1; }

$(VIEWS_BUILD)/vwr_tile.lef: $(TILE_VIEW_SOURCE) $(call stamps,flow/views/abstract.tcl)
	rm -f $@
	$(call view_openroad,abstract,abstract,)
	grep -q '^MACRO vwr_tile$$' $@

# one session a corner
$(VIEWS_BUILD)/vwr_tile_%.lib: $(TILE_VIEW_SOURCE) $(call stamps,flow/views/timing_model.tcl flow/common/extraction.tcl flow/views/vwr_tile_views.sdc)
	rm -f $@
	$(call view_openroad,timing_model,timing_model_$*,VIEW_CORNER=$*)
	grep -q 'cell ("vwr_tile")' $@

.PHONY: views
views: $(TILE_VIEWS)

# stage steps of the top, beside the common rules
# The top is linked against the views from its scan stage on.
$(TOP_BUILD)/1_synth.v: $(call stamps,flow/vwr_top/vwr_tile_stub.sv)
$(TOP_BUILD)/1_scan.odb: $(TILE_VIEWS)
$(TOP_BUILD)/2_1_floorplan.odb: $(call stamps,flow/vwr_top/floorplan.tcl)
$(TOP_BUILD)/2_3_pdn.odb: $(call stamps,flow/vwr_top/pdn.tcl)
$(TOP_BUILD)/3_3_place_gp.odb: $(call stamps,flow/vwr_top/scan_chains.tcl)
$(TOP_BUILD)/3_4_resized.odb: $(call stamps,flow/vwr_top/repair.tcl)
$(TOP_BUILD)/3_5_place_dp.odb: $(call stamps,flow/vwr_top/detail.tcl)
$(TOP_BUILD)/4_1_cts.odb: $(call stamps,flow/vwr_top/cts.tcl flow/vwr_top/cts_after.tcl)

# crossbar paths and cell counts of the placed top
.PHONY: top-report
top-report: $(TOP_BUILD)/reports/paths.txt

$(TOP_BUILD)/reports/paths.txt: $(TOP_BUILD)/3_5_place_dp.odb $(call stamps,flow/vwr_top/report_paths.tcl)
	mkdir -p $(TOP_BUILD)/logs
	LEVEL=vwr_top BUILD_DIR=$(TOP_BUILD) openroad -exit -no_init -threads 4 flow/vwr_top/report_paths.tcl \
		> $(TOP_BUILD)/logs/report_paths.log 2>&1 || { tail -n 40 $(TOP_BUILD)/logs/report_paths.log; exit 1; }
