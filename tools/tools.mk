# tool commands
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# kit
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v)

export SYNTH_THREADS ?= 4

# synthesis
SYNTH_DIR = build/synth
TILE_NETLIST = $(SYNTH_DIR)/mle_tile/mle_tile.v
TOP_NETLIST = $(SYNTH_DIR)/mle_top/mle_top.v

$(eval $(call content_stamp,synth_tile,tools/synth_tile.tcl constraints/mle_tile_func.sdc $(TILE_RTL)))
$(eval $(call content_stamp,synth_top,tools/synth_top.tcl constraints/mle_top_func.sdc $(TOP_RTL)))

$(TILE_NETLIST): $(call stamp,synth_tile)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth_tile.tcl $(@D) $(TILE_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-040\]|cells|registers|area|worst slack)' $(@D)/synth.log

$(TOP_NETLIST): $(call stamp,synth_top)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(GATESYN) --run-record $(@D)/run.json tools/synth_top.tcl $(@D) $(TOP_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 40 $(@D)/synth.log; exit 1; }
	grep -E '^(Note: \[FLOW-040\]|cells|registers|area|worst slack)' $(@D)/synth.log

# lint, with the kit's cell and SRAM models taken on trust and kept as black boxes
LINT = $(GATESYN) lint --rules chip --portable \
  $(addprefix --ours ,$(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v $(SRAM_VERILOG)) \
  --gate sg13g2_slgcp_1 --blackbox RM_IHPSG13_1P_256x32_c2_bm_bist

# equivalence of a level's netlist to its RTL: tools/equiv.sh LEVEL NETLIST STAGES RTL..
EQUIV = tools/equiv.sh

# each changed module of the tile against release 1.1, from reset
RELEASE_BASE ?= 8cd8536
RELEASE_MODULES ?= mle_pixel_path mle_solver_stage_a mle_solver_stage_b mle_tile_pass mle_formatter
.PHONY: equiv-release
equiv-release:
	status=0; \
	for module in $(RELEASE_MODULES); do \
	  tools/equiv_release.sh $$module $(RELEASE_BASE) > build/equiv_release_$$module.log 2>&1; \
	  result=$$?; \
	  echo "$$module: exit $$result ($$(grep -o 'Verdict: [A-Z-]*' build/equiv_release_$$module.log | tail -n 1))"; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	exit $$status
