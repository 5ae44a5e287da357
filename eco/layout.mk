# The change as a metal-only ECO on the base's final tile database: the plan
# of pins to re-tie, the trimmed wires of the nets that lose them, and the
# route of the tie-low nets, in a flow variant of its own. The top keeps its
# own layout and takes the changed tile's GDS and views.
#
# These rules run at commit 163e3b6, whose Makefile includes this file after
# eco/eco.mk (ECO_BUILD and the sources' copy). The present Makefile includes
# neither, and the layouts of release 1.4 need no ECO.
CHANGE_VARIANT ?= change
change_results = $(FLOW_BUILD)/results/ihp-sg13g2/$($(1)_DESIGN)/$(CHANGE_VARIANT)
CHANGE_LAYOUT = $(ECO_BUILD)/layout
CHANGE_BASE = $(call eco_results,tile)
CHANGE_REGISTERS = u_settings.flagged_count*
CHANGE_ZERO_NETS = u_formatter.flags[1] u_formatter.flags[3]
CHANGE_TILE_VIEWS = $(FLOW_BUILD)/mle_tile_$(CHANGE_VARIANT)

$(eval $(call content_stamp,change_scripts,eco/retie_plan.tcl eco/trim_wires.py eco/route.tcl))

$(CHANGE_LAYOUT)/plan.txt: $(CHANGE_BASE)/6_final.odb $(call stamp,change_scripts)
	mkdir -p $(@D)
	ECO_ODB=$(abspath $<) ECO_REGISTERS='$(CHANGE_REGISTERS)' ECO_ZERO_NETS='$(CHANGE_ZERO_NETS)' \
	ECO_PLAN=$(abspath $@) $(OPENROAD_EXE) -exit -no_init eco/retie_plan.tcl > $(@D)/plan.log 2>&1 \
	  || { tail -n 20 $(@D)/plan.log; exit 1; }
	grep '^eco:' $(@D)/plan.log

$(CHANGE_LAYOUT)/trim.tcl: $(CHANGE_LAYOUT)/plan.txt $(CHANGE_BASE)/6_final.def
	python3 eco/trim_wires.py --def $(CHANGE_BASE)/6_final.def --plan $< --tcl $@ | tee $(@D)/trim.log

$(foreach file,odb def v sdc,$(call change_results,tile)/6_final.$(file)) &: \
		$(CHANGE_BASE)/6_final.odb $(CHANGE_LAYOUT)/trim.tcl
	$(call flow_make,tile) FLOW_VARIANT=$(CHANGE_VARIANT) ECO_ODB=$(abspath $(CHANGE_BASE))/6_final.odb \
		ECO_PLAN=$(abspath $(CHANGE_LAYOUT))/plan.txt ECO_TRIM=$(abspath $(CHANGE_LAYOUT))/trim.tcl \
		ECO_RCX_RULES=$(CORNER_RCX_RULES) ECO_CAP_SCALE="$(CORNER_CAP_SCALE)" \
		RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=6_0_change run
	$(call flow_make,tile) FLOW_VARIANT=$(CHANGE_VARIANT) do-6_report
	cp $(call change_results,tile)/6_1_fill.sdc $(call change_results,tile)/6_final.sdc
	cp $(CHANGE_BASE)/scan_chains.txt $(call change_results,tile)/scan_chains.txt

$(call change_results,tile)/6_final.gds: $(call change_results,tile)/6_final.odb
	$(call flow_make,tile) FLOW_VARIANT=$(CHANGE_VARIANT) do-gds

# the changed tile's views for the top, written as for the base into a folder
# of their own
CHANGE_VIEW_SETTINGS = CHANGE_VIEWS_INNER=1 TILE_VIEW_RESULTS=$(call change_results,tile) TILE_VIEWS=$(CHANGE_TILE_VIEWS) \
	VIEWS_BUILD=$(ECO_BUILD)/views VIEWS_TILE_RESULTS=$(call change_results,tile) \
	TILE_SPEF_DIR=$(ECO_BUILD)/views/mle_tile
CHANGE_TILE_ABSTRACT = $(CHANGE_TILE_VIEWS)/mle_tile.gds $(CHANGE_TILE_VIEWS)/mle_tile.lef \
	$(foreach corner,slow typ fast,$(CHANGE_TILE_VIEWS)/mle_tile_$(corner).lib)
# the inner call makes them by the flow's own rules for the tile's views
ifndef CHANGE_VIEWS_INNER
$(CHANGE_TILE_ABSTRACT) &: $(call change_results,tile)/6_final.gds $(call change_results,tile)/6_final.def
	$(MAKE) --no-print-directory $(CHANGE_VIEW_SETTINGS) abstract-tile $(CHANGE_TILE_VIEWS)/mle_tile.gds
endif

# the top's layout as in the base, its GDS merged again with the changed tile's
$(foreach file,odb def v sdc,$(call change_results,top)/6_final.$(file)) &: \
		$(foreach file,odb def v sdc,$(call eco_results,top)/6_final.$(file))
	mkdir -p $(call change_results,top) $(FLOW_BUILD)/logs/ihp-sg13g2/mle_top/$(CHANGE_VARIANT) \
		$(FLOW_BUILD)/reports/ihp-sg13g2/mle_top/$(CHANGE_VARIANT)
	for file in odb def v sdc spef; do cp $(call eco_results,top)/6_final.$$file $(call change_results,top)/; done
	cp $(call eco_results,top)/6_1_fill.odb $(call eco_results,top)/6_1_fill.sdc $(call change_results,top)/
	cp $(call eco_results,top)/scan_chains.txt $(call change_results,top)/scan_chains.txt

$(call change_results,top)/6_final.gds: $(call change_results,top)/6_final.odb $(CHANGE_TILE_ABSTRACT)
	$(call flow_make,top) FLOW_VARIANT=$(CHANGE_VARIANT) TILE_VIEWS_DIR=$(abspath $(CHANGE_TILE_VIEWS)) do-gds

.PHONY: change-tile change-top change
change-tile: $(call change_results,tile)/6_final.gds $(call change_results,tile)/6_final.def $(CHANGE_TILE_ABSTRACT)
change-top: $(call change_results,top)/6_final.gds $(call change_results,top)/6_final.def
change: change-tile change-top

# The ECO leaves the top's own layout as the base's. Sign-off's frozen check
# refuses a start equal to the final layout, so the files are compared here.
CHECK_TOP_BASE ?= $(call eco_results,top)
CHECK_TOP_CHANGED ?= $(call change_results,top)

check-top-unchanged:
	status=0; \
	for file in def v sdc; do \
	  if cmp -s $(CHECK_TOP_BASE)/$(CHECK_STAGE).$$file $(CHECK_TOP_CHANGED)/$(CHECK_STAGE).$$file; then \
	    echo "top $(CHECK_STAGE).$$file: unchanged"; \
	  else \
	    echo "top $(CHECK_STAGE).$$file: differs from $(CHECK_TOP_BASE) or missing"; status=1; \
	  fi; \
	done; \
	exit $$status
