# The project's own sign-off checks, on the layouts and netlists that the flow
# and the sign-off command leave. Each check prints its figure and fails when
# its input is missing.

PYTHON ?= python3
CHECK_BUILD ?= build/checks

# the layouts that ship, after the repair stage
CHECK_TILE ?= $(call eco_results,tile)
CHECK_TOP ?= $(call eco_results,top)
CHECK_TILE_LEF ?= $(TILE_VIEWS)/mle_tile.lef
CHECK_STAGE ?= 6_final

# netlists and parasitics from the sign-off runs of both levels
SIGNOFF_OUT ?= build/signoff
export FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/mle_top/layout/final.v
export FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/mle_tile/layout/final.v
export FLAT_TOP_SPEF_SLOW ?= $(SIGNOFF_OUT)/mle_top/parasitics/slow_1p08V_125C.spef
export FLAT_TOP_SPEF_FAST ?= $(SIGNOFF_OUT)/mle_top/parasitics/fast_1p32V_m40C.spef
export FLAT_TILE_SPEF_SLOW ?= $(SIGNOFF_OUT)/mle_tile/parasitics/slow_1p08V_125C.spef
export FLAT_TILE_SPEF_FAST ?= $(SIGNOFF_OUT)/mle_tile/parasitics/fast_1p32V_m40C.spef
export FLAT_SDC ?= constraints/mle_top_func.sdc

# workload run of the testbench
FIT_LATENCY_LOG ?= build/bench/logs/verilator_test_workload.log

CHECKS = pin-offset flat-timing clock-skew utilization channel-width hold-buffers xcheck scan fit-latency

.PHONY: checks $(addprefix check-,$(CHECKS))

checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  echo "== check-$$check"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-pin-offset:
	$(PYTHON) scripts/pin_offset.py --tile $(CHECK_TILE_LEF) --tile $(CHECK_TILE)/$(CHECK_STAGE).def \
		--top $(CHECK_TOP)/$(CHECK_STAGE).def

check-flat-timing:
	scripts/run_flat.sh scripts/flat_timing.tcl $(CHECK_BUILD)/flat

check-clock-skew:
	scripts/run_flat.sh scripts/clock_skew.tcl $(CHECK_BUILD)/flat

# both levels run, so that a miss at the tile still shows the top's figure
check-utilization:
	status=0; \
	$(PYTHON) scripts/utilization.py --level tile --def $(CHECK_TILE)/$(CHECK_STAGE).def \
		--config flow/tile/config.mk || status=$$?; \
	$(PYTHON) scripts/utilization.py --level top --def $(CHECK_TOP)/$(CHECK_STAGE).def \
		--config flow/top/config.mk --lef $(CHECK_TILE_LEF) || status=$$?; \
	exit $$status

check-channel-width:
	$(PYTHON) scripts/channel_width.py --def $(CHECK_TOP)/$(CHECK_STAGE).def --lef $(CHECK_TILE_LEF)

check-hold-buffers:
	$(PYTHON) scripts/hold_buffers.py --def tile=$(CHECK_TILE)/$(CHECK_STAGE).def \
		--def top=$(CHECK_TOP)/$(CHECK_STAGE).def --lef $(CHECK_TILE_LEF)

check-xcheck:
	tests/xcheck/run.sh

check-scan:
	status=0; \
	$(PYTHON) tests/scan/run.py --level tile --build $(CHECK_BUILD)/scan \
		--tile-netlist $(CHECK_TILE)/$(CHECK_STAGE).v --tile-chains $(CHECK_TILE)/scan_chains.txt || status=$$?; \
	$(PYTHON) tests/scan/run.py --level top --build $(CHECK_BUILD)/scan \
		--tile-netlist $(CHECK_TILE)/$(CHECK_STAGE).v --tile-chains $(CHECK_TILE)/scan_chains.txt \
		--top-netlist $(CHECK_TOP)/$(CHECK_STAGE).v --top-chains $(CHECK_TOP)/scan_chains.txt || status=$$?; \
	exit $$status

# the workload's log comes from the testbench in Verilator, which a clean
# checkout has not run yet
check-fit-latency:
	BENCH_ONLY=verilator bash tests/run_bench.sh
	$(PYTHON) scripts/fit_latency.py $(FIT_LATENCY_LOG)

# latch borrowing on the base tile's final layout, in both modes of its constraints
LATCH_TILE ?= $(call eco_results,tile)
LATCH_BORROW_SPEF ?= $(LATCH_TILE)/6_0_eco_after_slow.spef

.PHONY: latch-borrow
latch-borrow:
	mkdir -p build
	status=0; \
	for mode in func shift; do \
	  echo "== $$mode"; \
	  SIGNOFF_MODE=$$mode LATCH_LIBS="$(SLOW_LIB)" LATCH_DB=$(LATCH_TILE)/$(CHECK_STAGE).odb \
	    LATCH_SPEF=$(LATCH_BORROW_SPEF) LATCH_SDC=constraints/mle_tile_$$mode.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads 2 scripts/latch_borrow.tcl || status=1; \
	done > build/latch_borrow.txt 2>&1; \
	grep -E '^(==|group|[a-z_]+ +[0-9]+ |flop|FAIL)|ERROR|^Error' build/latch_borrow.txt; \
	exit $$status
