# hand-off views of both levels, from each level's database after the repair
# stage; the top's timing views take the tile's views as macros
VIEWS_BUILD ?= build/views
VIEWS_TILE_RESULTS ?= $(call eco_results,tile)
VIEWS_TOP_RESULTS ?= $(call eco_results,top)
VIEWS_TILE_MACRO ?= $(VIEWS_BUILD)/mle_tile
VIEWS_THREADS ?= 3
PYTHON ?= python3

VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
views_tile_RESULTS = $(VIEWS_TILE_RESULTS)
views_top_RESULTS = $(VIEWS_TOP_RESULTS)

# libraries of each corner
views_cell_slow = sg13g2_stdcell_slow_1p08V_125C
views_cell_typ = sg13g2_stdcell_typ_1p20V_25C
views_cell_fast = sg13g2_stdcell_fast_1p32V_m40C
VIEWS_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
views_sram_slow = $(VIEWS_SRAM)_slow_1p08V_125C
views_sram_typ = $(VIEWS_SRAM)_typ_1p20V_25C
views_sram_fast = $(VIEWS_SRAM)_fast_1p32V_m55C
views_kit_libs = $(PLATFORM_DIR)/lib/$(views_cell_$(1)).lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(views_sram_$(1)).lib
views_tile_macro_lib = $(VIEWS_TILE_MACRO)/mle_tile_$(1).lib
views_tile_LIBS = $(call views_kit_libs,$(1))
views_top_LIBS = $(call views_kit_libs,$(1)) $(abspath $(call views_tile_macro_lib,$(1)))

views_dir = $(VIEWS_BUILD)/mle_$(1)
views_file = $(VIEWS_BUILD)/mle_$(1)/mle_$(1)$(2)
VIEWS_LOGS = $(VIEWS_BUILD)/logs
VIEWS_REPORTS = $(VIEWS_BUILD)/reports
VIEWS_WORK = $(VIEWS_BUILD)/work

# one tool session; its log is kept and its tail shown when it fails
views_run = mkdir -p $(VIEWS_LOGS) $(VIEWS_REPORTS) $(VIEWS_WORK) && \
	$(2) $(OPENROAD_EXE) -exit -no_init -threads $(VIEWS_THREADS) $(abspath $(1)) > $(VIEWS_LOGS)/$(strip $(3)).log 2>&1 \
	|| { tail -n 30 $(VIEWS_LOGS)/$(strip $(3)).log; exit 1; }

$(eval $(call content_stamp,views_write,flow/common/views_write.tcl flow/common/parasitics.tcl))
$(eval $(call content_stamp,views_liberty,flow/common/views_liberty.tcl))
$(eval $(call content_stamp,views_sdc,flow/common/views_sdc.tcl))

define views_level
$(call views_file,$(1),.gds): $(views_$(1)_RESULTS)/6_final.gds
	mkdir -p $(call views_dir,$(1))
	cp $$< $$@

# netlists, abstract and parasitics
$(foreach suffix,.lef .v .pg.v $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef),$(call views_file,$(1),$(suffix))) &: \
		$(views_$(1)_RESULTS)/6_final.odb $(call stamp,views_write)
	mkdir -p $(call views_dir,$(1))
	$(call views_run,flow/common/views_write.tcl, \
		VIEWS_ODB=$(abspath $(views_$(1)_RESULTS))/6_final.odb VIEWS_DIR=$(abspath $(call views_dir,$(1))) \
		VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEWS_RCX_RULES=$(CORNER_RCX_RULES) VIEWS_CAP_SCALE="$(CORNER_CAP_SCALE)" \
		COMMON_DIR=$(abspath flow/common), \
		mle_$(1)_write)

# constraints of each mode, with the port budgets' reference registers resolved
$(foreach mode,$(VIEWS_MODES),$(call views_file,$(1),_$(mode).sdc)) &: $(views_$(1)_RESULTS)/6_final.odb \
		$(foreach mode,$(VIEWS_MODES),constraints/mle_$(1)_$(mode).sdc) \
		$(foreach corner,slow fast,$(call views_file,$(1),_$(corner).spef)) \
		$(if $(filter top,$(1)),$(foreach corner,slow fast,$(call views_tile_macro_lib,$(corner)))) \
		$(call stamp,views_sdc)
	$(call views_run,flow/common/views_sdc.tcl, \
		VIEWS_ODB=$(abspath $(views_$(1)_RESULTS))/6_final.odb VIEWS_DIR=$(abspath $(call views_dir,$(1))) \
		VIEWS_CONSTRAINTS=$(abspath constraints) \
		VIEWS_LIBS_SLOW="$(call views_$(1)_LIBS,slow)" VIEWS_LIBS_FAST="$(call views_$(1)_LIBS,fast)" \
		VIEWS_SPEF_SLOW=$(abspath $(call views_file,$(1),_slow.spef)) \
		VIEWS_SPEF_FAST=$(abspath $(call views_file,$(1),_fast.spef)), \
		mle_$(1)_sdc)

.PHONY: views-$(1)
views-$(1): $(foreach suffix,.gds .lef .v .pg.v,$(call views_file,$(1),$(suffix))) \
	$(foreach corner,$(VIEWS_CORNERS),$(call views_file,$(1),_$(corner).lib) $(call views_file,$(1),_$(corner).spef)) \
	$(foreach mode,$(VIEWS_MODES),$(call views_file,$(1),_$(mode).sdc))
endef

# Timing views are written one corner a session: with several corners loaded
# the fast view takes the slow corner's clock-to-output, which hides hold
# misses at the next level.
define views_liberty
$(call views_file,$(1),_$(2).lib): $(views_$(1)_RESULTS)/6_final.odb $(views_$(1)_RESULTS)/6_final.sdc \
		$(call views_file,$(1),_$(2).spef) $(if $(filter top,$(1)),$(call views_tile_macro_lib,$(2))) \
		$(call stamp,views_liberty)
	$(call views_run,flow/common/views_liberty.tcl, \
		VIEWS_ODB=$(abspath $(views_$(1)_RESULTS))/6_final.odb VIEWS_SDC=$(abspath $(views_$(1)_RESULTS))/6_final.sdc \
		VIEWS_SPEF=$(abspath $(call views_file,$(1),_$(2).spef)) VIEWS_LIBS="$(call views_$(1)_LIBS,$(2))" \
		VIEWS_CORNER=$(2) VIEWS_DIR=$(abspath $(call views_dir,$(1))) \
		VIEWS_WORK=$(abspath $(VIEWS_WORK)), \
		mle_$(1)_$(2)_lib)
endef

$(foreach level,tile top,$(eval $(call views_level,$(level))))
$(foreach level,tile top,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(level),$(corner)))))

# read-back of every view; it fails when a view cannot be read
views_check = $(PYTHON) scripts/views_check.py --views $(VIEWS_BUILD) --tile-macro $(VIEWS_TILE_MACRO) \
	--tile-results $(VIEWS_TILE_RESULTS) --top-results $(VIEWS_TOP_RESULTS) \
	--work $(VIEWS_WORK)/readback --report $(VIEWS_REPORTS)/readback.txt --threads $(VIEWS_THREADS)

# hand-off views of the layouts that ship, after the repair stage, and their read-back
.PHONY: views views-check
views: views-tile views-top
	$(views_check)

views-check:
	$(views_check)

# pin tables of the integration notes, from the top's abstract; VIEWS_RUN names the run of its layout
.PHONY: pin-table
pin-table: $(call views_file,top,.lef)
	$(if $(VIEWS_RUN),,$(error name the run of the layout in VIEWS_RUN))
	$(PYTHON) scripts/pin_table.py --lef $< --run "$(VIEWS_RUN)" --out doc/pins.rst --notes doc/integration.rst
