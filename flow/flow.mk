FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
# The placer and router give the same layout again only at the same thread count.
# Run 008's layouts, which release 1.3 ships, were built at eight.
FLOW_THREADS ?= 8
SYNTH_BUILD ?= build/synth

TILE_NETLIST ?= $(SYNTH_BUILD)/mle_tile/mle_tile.v
TOP_NETLIST ?= $(SYNTH_BUILD)/mle_top/mle_top.v
TILE_SDC ?= constraints/mle_tile_func.sdc
TOP_SDC ?= constraints/mle_top_func.sdc

tile_DESIGN := mle_tile
top_DESIGN := mle_top
tile_NETLIST = $(TILE_NETLIST)
top_NETLIST = $(TOP_NETLIST)
tile_SDC = $(TILE_SDC)
top_SDC = $(TOP_SDC)

flow_results = $(FLOW_BUILD)/results/ihp-sg13g2/$($(1)_DESIGN)/base

TILE_RESULTS = $(call flow_results,tile)

# the ECO variant of a level holds its final database
ECO_VARIANT ?= eco
eco_results = $(FLOW_BUILD)/results/ihp-sg13g2/$($(1)_DESIGN)/$(ECO_VARIANT)
TILE_VIEWS = $(FLOW_BUILD)/mle_tile
TILE_ABSTRACT = $(TILE_VIEWS)/mle_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/mle_tile_$(corner).lib)
export TILE_VIEWS_DIR = $(abspath $(TILE_VIEWS))

# One stage a call, from the database of the stage before. The flow's stage
# targets hand several steps to one make call, which would run them side by
# side under -j, so each call runs serially.
flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(FLOW_BUILD)) \
	FLOW_SDC=$(abspath $($(1)_SDC)) \
	NUM_CORES=$(FLOW_THREADS) \
	OPENROAD_EXE=$(OPENROAD_EXE)

FLOW_VIEW_SCRIPTS = flow/common/abstract.tcl flow/common/eco.tcl flow/common/image.tcl flow/common/timing.tcl \
	flow/common/write_def.tcl flow/common/parasitics.tcl
flow_settings = flow/$(1)/config.mk $(wildcard flow/$(1)/*.tcl) \
	$(filter-out $(FLOW_VIEW_SCRIPTS) flow/common/views_%.tcl,$(wildcard flow/common/*.tcl))

# Stages follow stamps of their sources' content, not the sources' dates.
define flow_level
$(call content_stamp,flow_sdc_$(1),$($(1)_SDC))
$(call content_stamp,flow_settings_$(1),$(call flow_settings,$(1)))
$(call content_stamp,flow_timing_$(1),flow/common/timing.tcl)

$(call flow_results,$(1))/1_synth.odb: $($(1)_NETLIST) $(call stamp,flow_sdc_$(1)) $(2)
	mkdir -p $(call flow_results,$(1))
	cp $($(1)_NETLIST) $(call flow_results,$(1))/1_2_yosys.v
	cp $($(1)_SDC) $(call flow_results,$(1))/1_2_yosys.sdc
	$(call flow_make,$(1)) do-1_synth

$(call flow_results,$(1))/2_floorplan.odb: $(call flow_results,$(1))/1_synth.odb $(call stamp,flow_settings_$(1))
	$(call flow_make,$(1)) do-floorplan

$(call flow_results,$(1))/3_place.odb: $(call flow_results,$(1))/2_floorplan.odb
	$(call flow_make,$(1)) do-place

$(call flow_results,$(1))/4_cts.odb: $(call flow_results,$(1))/3_place.odb
	$(call flow_make,$(1)) do-cts

$(call flow_results,$(1))/5_1_grt.odb: $(call flow_results,$(1))/4_cts.odb
	$(call flow_make,$(1)) do-grt

$(call flow_results,$(1))/5_route.odb: $(call flow_results,$(1))/5_1_grt.odb
	$(call flow_make,$(1)) do-5_2_route
	$(call flow_make,$(1)) do-5_3_fillcell
	$(call flow_make,$(1)) do-5_route
	$(call flow_make,$(1)) do-5_route.sdc

$(call flow_results,$(1))/6_final.odb: $(call flow_results,$(1))/5_route.odb
	$(call flow_make,$(1)) do-finish

$(call flow_results,$(1))/6_final.gds: $(call flow_results,$(1))/6_final.odb
	$(call flow_make,$(1)) do-gds

$(call flow_results,$(1))/%.def: $(call flow_results,$(1))/%.odb
	FLOW_ODB=$$(abspath $$<) FLOW_DEF=$$(abspath $$@) \
	$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/write_def.tcl

$(FLOW_BUILD)/$($(1)_DESIGN)_%.png: $(call flow_results,$(1))/%.def
	IMAGE_DEF=$$(abspath $$<) IMAGE_PNG=$$(abspath $$@) IMAGE_LEFS="$(3)" IMAGE_WIDTH=$(5) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl

$(FLOW_BUILD)/$($(1)_DESIGN)_routed.png: $(call eco_results,$(1))/6_final.def
	IMAGE_DEF=$$(abspath $$<) IMAGE_PNG=$$(abspath $$@) IMAGE_LEFS="$(3)" IMAGE_WIDTH=1600 IMAGE_ROUTED=1 \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/common/image.tcl

$(FLOW_BUILD)/$($(1)_DESIGN)_%.timing: $(call flow_results,$(1))/%.odb $(call stamp,flow_timing_$(1))
	REPORT_ODB=$$(abspath $$<) REPORT_SDC=$$(abspath $$(basename $$<).sdc) REPORT_SPEF=$$(abspath $$(basename $$<).spef) \
	REPORT_PROPAGATED=$$(if $$(filter 2% 3%,$$*),0,1) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	REPORT_LIBS="$(4)" \
	$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/timing.tcl > $$@

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1) gds-$(1) image-$(1)
synth-$(1): $(call flow_results,$(1))/1_synth.odb
floorplan-$(1): $(call flow_results,$(1))/2_floorplan.odb
place-$(1): $(call flow_results,$(1))/3_place.odb $(call flow_results,$(1))/3_place.def
cts-$(1): $(call flow_results,$(1))/4_cts.odb
grt-$(1): $(call flow_results,$(1))/5_1_grt.odb
route-$(1): $(call flow_results,$(1))/5_route.odb
final-$(1): $(call flow_results,$(1))/6_final.odb
gds-$(1): $(call flow_results,$(1))/6_final.gds
image-$(1): $(FLOW_BUILD)/$($(1)_DESIGN)_3_place.png
endef

PLATFORM_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

SLOW_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(eval $(call flow_level,tile,,$(abspath $(PLATFORM_LEFS)),$(SLOW_LIB),2000))
$(eval $(call flow_level,top,$(TILE_ABSTRACT),$(abspath $(PLATFORM_LEFS) $(SRAM_LEF)) $(TILE_VIEWS_DIR)/mle_tile.lef,$(SLOW_LIB) $(SRAM_SLOW_LIB) $(TILE_VIEWS_DIR)/mle_tile_slow.lib,5000))

# Timing views are written one corner a session, because with both corners
# loaded the fast view takes the slow clock-to-output and hides hold at the top.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_RESULTS ?= $(call eco_results,tile)
PLATFORM_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
tile_view = VIEW_ODB=$(abspath $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).odb) \
	VIEW_SDC=$(abspath $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).sdc) \
	VIEW_SPEF=$(abspath $(call tile_spef,$(1))) \
	VIEW_PROPAGATED=$(if $(filter 2% 3%,$(TILE_VIEW_STAGE)),0,1) \
	VIEW_DIR=$(TILE_VIEWS_DIR) COMMON_DIR=$(abspath flow/common) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	VIEW_CORNER=$(1) VIEW_LIBS=$(PLATFORM_LIBS)/$(2) \
	$(OPENROAD_EXE) -exit -no_init -threads $(FLOW_THREADS) flow/common/abstract.tcl

$(eval $(call content_stamp,flow_abstract,flow/common/abstract.tcl))
# the routed tile is timed at each corner with the hand-off views' parasitics,
# whose capacitance is scaled for the corner as sign-off scales it
TILE_SPEF_DIR ?= build/views/mle_tile
tile_spef = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(TILE_SPEF_DIR)/mle_tile_$(1).spef)
$(TILE_ABSTRACT) &: $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).odb $(call stamp,flow_abstract) \
		$(foreach corner,slow typ fast,$(call tile_spef,$(corner)))
	mkdir -p $(TILE_VIEWS)
	$(call tile_view,slow,sg13g2_stdcell_slow_1p08V_125C.lib)
	$(call tile_view,typ,sg13g2_stdcell_typ_1p20V_25C.lib)
	$(call tile_view,fast,sg13g2_stdcell_fast_1p32V_m40C.lib)

$(TILE_VIEWS)/mle_tile.gds: $(TILE_VIEW_RESULTS)/6_final.gds
	mkdir -p $(TILE_VIEWS)
	cp $< $@

# the top's GDS merges the tile's, at the flow's stage and after the ECO
$(call flow_results,top)/6_final.gds $(call eco_results,top)/6_final.gds: $(TILE_VIEWS)/mle_tile.gds

# The platform's extraction rules hold one model, the nominal one. The slow and
# fast parasitics take its capacitance up and down by the share that sign-off
# applies to it, in the ECO stage and in the hand-off views alike.
CORNER_RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
CORNER_CAP_SCALE ?= slow 1.12 typ 1.0 fast 0.88

# ECO: repairs on a level's routed database, timed at each corner with that
# corner's extraction, then the flow's final report and GDS in a variant of its
# own. The top takes the repaired tile's views.
$(eval $(call content_stamp,flow_eco,flow/common/eco.tcl flow/common/parasitics.tcl))
define eco_level
$(foreach file,odb def v sdc,$(call eco_results,$(1))/6_final.$(file)) &: \
		$(call flow_results,$(1))/6_final.odb $(call stamp,flow_eco)
	$(call flow_make,$(1)) FLOW_VARIANT=$(ECO_VARIANT) ECO_ODB=$$(abspath $$<) \
		ECO_RCX_RULES=$(CORNER_RCX_RULES) ECO_CAP_SCALE="$(CORNER_CAP_SCALE)" \
		RUN_SCRIPT=$(abspath flow/common/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco run
	$(call flow_make,$(1)) FLOW_VARIANT=$(ECO_VARIANT) do-6_report
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	cp $(call flow_results,$(1))/scan_chains.txt $(call eco_results,$(1))/scan_chains.txt

$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb
	$(call flow_make,$(1)) FLOW_VARIANT=$(ECO_VARIANT) do-gds

.PHONY: eco-$(1)
eco-$(1): $(call eco_results,$(1))/6_final.gds
endef

$(eval $(call eco_level,tile))
$(eval $(call eco_level,top))

.PHONY: abstract-tile flow-tile flow-top check-floorplan
abstract-tile: $(TILE_ABSTRACT)
flow-tile: route-tile
flow-top: route-top

check-floorplan: $(TILE_RESULTS)/3_place.def $(call flow_results,top)/3_place.def
	python3 scripts/check_floorplan.py --level tile --def $(TILE_RESULTS)/3_place.def \
		--config flow/tile/config.mk --chains $(TILE_RESULTS)/scan_chains.txt
	python3 scripts/check_floorplan.py --level top --def $(call flow_results,top)/3_place.def \
		--config flow/top/config.mk --chains $(call flow_results,top)/scan_chains.txt \
		--tile-lef $(TILE_VIEWS)/mle_tile.lef
