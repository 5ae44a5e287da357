SHELL := /bin/bash
.DEFAULT_GOAL := synth

rtl_files = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(1))
TILE_RTL := $(call rtl_files,designs/mle_tile.json)
TOP_RTL := $(call rtl_files,designs/mle_top.json)

# A stamp holds a hash of its inputs and changes its date only when their
# content does, so that a fresh checkout beside a kept build rebuilds only what
# its changes reach.
STAMPS = build/stamps
stamp = $(STAMPS)/$(1).sha256
define content_stamp
$(call stamp,$(1)): FORCE
	@mkdir -p $(STAMPS)
	@{ echo $(2); cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/views.mk
include flow/pictures.mk
include tests/formal/formal.mk

.PHONY: synth lint bench snapshot snapshot-reset engines unit model equiv equiv-tile equiv-top signoff ci

# synthesis
synth: $(TILE_NETLIST) $(TOP_NETLIST)

# lint
lint:
	$(LINT) --top mle_top $(TOP_RTL)

# testbench
bench:
	if [ -f tests/run_bench.sh ]; then \
	  bash tests/run_bench.sh; \
	else \
	  signoff run signoff/mle_top.toml --only design,bench --out build/signoff_bench; \
	fi

# the tile's snapshot bench, then the same bench expecting the snapshot at the
# request's fall, which must fail
snapshot:
	bash tests/snapshot/run.sh +seed=1 "+seed=2 +windows=24" "+seed=3 +windows=24" "+seed=5 +windows=24"

# the snapshot registers of the tile, the feeder and the collector held while
# the ring side may take them, with a compute reset at each cycle of a
# handshake, then on two copies with the former loads, which must fail
snapshot-reset:
	bash tests/unit/snapshot/run.sh

# the unit benches of the pixel path, at both engine counts, and of the tile
unit:
	status=0; \
	python3 tests/unit/pixel/run.py || status=1; \
	bash tests/unit/tile/run.sh || status=1; \
	exit $$status

# the one-engine tile: the pixel path's unit bench with the solver's edge
# timing, and the top bench with all slots full, then both on the two-table
# store, where they must fail
engines:
	bash tests/engines/run.sh

# reference model: its own checks, and the committed vectors against a fresh run
model:
	python3 -m pytest -q model/test_model.py

# equivalence of each level's last netlist to its RTL: that of the latest layout stage, else synthesis
last_stage = $(lastword $(sort $(filter-out %-failed.odb,$(notdir $(wildcard $(call flow_results,$(1))/[2-6]_*.odb)))))

equiv: equiv-tile equiv-top

define equiv_level
	netlist=$(SYNTH_DIR)/mle_$(1)/mle_$(1).v; \
	stage=$(call last_stage,$(1)); \
	if [ -n "$$stage" ]; then \
	  $(call flow_make,$(1)) $$stage.v; \
	  netlist=$(call flow_results,$(1))/$$stage.v; \
	fi; \
	$(EQUIV) mle_$(1) $$netlist $(SYNTH_DIR)/mle_$(1)/stages $(2)
endef

equiv-tile: $(TILE_NETLIST)
	$(call equiv_level,tile,$(TILE_RTL))

equiv-top: $(TOP_NETLIST)
	$(call equiv_level,top,$(TOP_RTL))

# sign-off of both levels from a clean checkout, the tile first since the top
# takes its views, then the own checks on the same layouts
SIGNOFF_LAYOUTS = $(foreach level,tile top,$(call eco_results,$(level))/6_final.gds $(call eco_results,$(level))/6_final.def)

signoff: $(SIGNOFF_LAYOUTS) $(TILE_VIEWS)/mle_tile.gds
	status=0; \
	signoff run signoff/mle_tile.toml --out build/signoff/mle_tile || status=1; \
	signoff run signoff/mle_top.toml --out build/signoff/mle_top || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# continuous integration
ci:
	bash .ci/steps
