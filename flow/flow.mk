FLOW_COMMON := flow/common/setup.tcl

# content stamps
# A stage depends on the content of its scripts and sources, not on their
# dates, so that a checkout laid anew over a kept build folder reruns only
# the stages whose inputs changed. Each source file has a stamp under
# build/stamps holding its MD5 sum, written again only when the sum changes;
# a file that is newer than its stamp with the same sum takes the stamp's
# date, so that make -n shows only what would run. Build products
# (databases, views) are compared by date as usual.
STAMP_DIR := build/stamps
stamps = $(foreach file,$(1),$(STAMP_DIR)/$(file).md5)
$(STAMP_DIR)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $* > $@.new && if cmp -s $@.new $@; then rm -f $@.new; touch -r $@ $*; else mv -f $@.new $@; fi

# the RTL files that a level's design.tcl lists
flow_rtl = $(shell printf 'source flow/%s/design.tcl\nputs $$rtl_files\n' $(1) | tclsh)

# A failed stage prints the end of its log and stops make.
# $(1) level, $(2) build folder, $(3) stage script, $(4) log name
flow_openroad = mkdir -p $(2)/logs && \
	LEVEL=$(1) BUILD_DIR=$(2) openroad -exit -no_init -threads 8 flow/common/$(3).tcl \
	> $(2)/logs/$(4).log 2>&1 || { tail -n 40 $(2)/logs/$(4).log; exit 1; }

# cells' abstracts and layouts for the GDS
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds
tile_GDS_LEFS :=
tile_GDS_FILES :=
top_GDS_LEFS = $(VIEWS_BUILD)/vwr_tile.lef
top_GDS_FILES = $(TILE_BUILD)/final.gds

# $(1) target prefix, $(2) module, $(3) build folder variable, $(4) modes
define flow_level
$(3) ?= build/$(2)
$(1)_DESIGN := flow/$(2)/design.tcl
$(1)_RTL := $$(call flow_rtl,$(2))
$(1)_PHYSICAL := flow/$(2)/physical.tcl $$(wildcard flow/$(2)/*.sdc) $$(wildcard flow/$(2)/*.tcl)

$$($(3))/1_synth.v: $$(call stamps,$$($(1)_RTL) flow/common/synth.tcl flow/common/abc_delay.script flow/common/flop_map.v flow/common/clock_gate_asap7.sv $$($(1)_DESIGN))
	mkdir -p $$($(3))/logs
	LEVEL=$(2) BUILD_DIR=$$($(3)) TMPDIR=/tmp yosys -c flow/common/synth.tcl \
		> $$($(3))/logs/1_synth.log 2>&1 || { tail -n 40 $$($(3))/logs/1_synth.log; exit 1; }

$$($(3))/1_scan.odb: $$($(3))/1_synth.v $$(call stamps,flow/common/scan.tcl $$(FLOW_COMMON) $$($(1)_DESIGN))
	$$(call flow_openroad,$(2),$$($(3)),scan,1_scan)

$$($(3))/2_1_floorplan.odb: $$($(3))/1_scan.odb $$(call stamps,flow/common/floorplan.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),floorplan,2_1_floorplan)

$$($(3))/2_2_taps.odb: $$($(3))/2_1_floorplan.odb $$(call stamps,flow/common/taps.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),taps,2_2_taps)

$$($(3))/2_3_pdn.odb: $$($(3))/2_2_taps.odb $$(call stamps,flow/common/pdn.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),pdn,2_3_pdn)

$$($(3))/3_3_place_gp.odb: $$($(3))/2_3_pdn.odb $$(call stamps,flow/common/place.tcl flow/common/scan_enable.tcl flow/common/scan_chains.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),place,3_3_place_gp)

$$($(3))/3_4_resized.odb: $$($(3))/3_3_place_gp.odb $$(call stamps,flow/common/repair.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),repair,3_4_resized)

$$($(3))/3_5_place_dp.odb: $$($(3))/3_4_resized.odb $$(call stamps,flow/common/detail.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),detail,3_5_place_dp)

$$($(3))/4_1_cts.odb: $$($(3))/3_5_place_dp.odb $$(call stamps,flow/common/cts.tcl flow/common/capture_skew.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),cts,4_1_cts)

$$($(3))/5_1_grt.odb: $$($(3))/4_1_cts.odb $$(call stamps,flow/common/global_route.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),global_route,5_1_grt)

$$($(3))/5_2_route.odb: $$($(3))/5_1_grt.odb $$(call stamps,flow/common/route.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),route,5_2_route)

$$($(3))/5_3_eco.odb: $$($(3))/5_2_route.odb $$(call stamps,flow/common/eco.tcl flow/common/eco_route.tcl flow/common/eco_release.py flow/common/eco_fix.tcl flow/common/eco_slew.tcl flow/common/eco_extract.tcl flow/common/extraction.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),eco,5_3_eco)

$$($(3))/final.odb: $$($(3))/5_3_eco.odb $$(call stamps,flow/common/finish.tcl flow/common/extraction.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(call flow_openroad,$(2),$$($(3)),finish,6_finish)

$$($(3))/final.gds: $$($(3))/final.odb $$(call stamps,flow/common/gds.py) $$($(1)_GDS_FILES)
	rm -f $$@
	klayout -zz -rd def=$$($(3))/final.def -rd top=$(2) -rd lefs="$$(CELL_LEFS) $$($(1)_GDS_LEFS)" \
		-rd gds="$$(CELL_GDS) $$($(1)_GDS_FILES)" -rd out=$$@ -r flow/common/gds.py \
		> $$($(3))/logs/6_gds.log 2>&1 || { tail -n 20 $$($(3))/logs/6_gds.log; exit 1; }

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-finish $(1)-gds
$(1)-cts: $$($(3))/4_1_cts.odb
$(1)-grt: $$($(3))/5_1_grt.odb
$(1)-route: $$($(3))/5_2_route.odb
$(1)-eco: $$($(3))/5_3_eco.odb
$(1)-finish: $$($(3))/final.odb
$(1)-gds: $$($(3))/final.gds

.PHONY: $(1)-synth $(1)-scan $(1)-floorplan $(1)-taps $(1)-pdn $(1)-place $(1)-repair $(1)-detail $(1)-checks
$(1)-synth: $$($(3))/1_synth.v
$(1)-scan: $$($(3))/1_scan.odb
$(1)-floorplan: $$($(3))/2_1_floorplan.odb
$(1)-taps: $$($(3))/2_2_taps.odb
$(1)-pdn: $$($(3))/2_3_pdn.odb
$(1)-place: $$($(3))/3_3_place_gp.odb
$(1)-repair: $$($(3))/3_4_resized.odb
$(1)-detail: $$($(3))/3_5_place_dp.odb

# constraints, supplies and endpoints of the placed design, one session a mode
$(1)-checks: $$($(3))/3_3_place_gp.odb $$(call stamps,flow/common/checks.tcl $$(FLOW_COMMON) $$($(1)_PHYSICAL))
	$$(foreach mode,$(4),export CHECK_MODE=$$(mode) CHECK_STAGE=3_3_place_gp.odb; $$(call flow_openroad,$(2),$$($(3)),checks,checks_$$(mode));)
endef

$(eval $(call flow_level,tile,vwr_tile,TILE_BUILD,func shift))
ifneq ($(wildcard flow/vwr_top/design.tcl),)
$(eval $(call flow_level,top,vwr_top,TOP_BUILD,func func_iso shift))
-include flow/top.mk
endif

# CI: a clean tile build through global placement, then its checks
.PHONY: tile-ci tile-check tile-check-bad
tile-ci:
	rm -rf build/vwr_tile/ci
	PLACE_WIRELENGTH_ONLY=1 $(MAKE) --no-print-directory TILE_BUILD=build/vwr_tile/ci tile-checks

CHECK_DB ?= $(TILE_BUILD)/3_3_place_gp.odb
CHECK_SETTINGS ?= flow/vwr_tile/physical.tcl

tile-check:
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) \
		openroad -exit -no_init -threads 8 scripts/check_floorplan.tcl

# The check must fail on settings that route the tile up to M7, and for that
# reason alone.
BAD_CHECK_DB ?= build/vwr_tile/ci/3_3_place_gp.odb
tile-check-bad:
	@mkdir -p build/vwr_tile
	@CHECK_DB=$(BAD_CHECK_DB) CHECK_SETTINGS=tests/cases/tile_settings_m7.tcl \
		openroad -exit -no_init -threads 8 scripts/check_floorplan.tcl > build/vwr_tile/check_bad.log 2>&1; \
	status=$$?; cat build/vwr_tile/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL routing layers' build/vwr_tile/check_bad.log \
		&& [ $$(grep -c '^FAIL' build/vwr_tile/check_bad.log) -eq 1 ]; then \
		echo "the check failed on the bad settings as it must"; exit 1; \
	fi; \
	echo "the check did not fail on the bad settings for the expected reason"; exit 0
