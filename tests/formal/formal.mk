FORMAL_PROOFS = engine_valid sum_bit formatter_slot add_infinity edge_clamp
FORMAL_RUNS = $(FORMAL_PROOFS) $(addsuffix -bad,$(FORMAL_PROOFS)) add_infinity-open
FORMAL_SECONDS ?= 300
FORMAL_JOBS ?= 4

.PHONY: proofs $(addprefix proof-,$(FORMAL_RUNS))

# every run, at most FORMAL_JOBS at once, then one verdict line each
proofs:
	@mkdir -p build/formal
	@printf '%s\n' $(FORMAL_RUNS) | PROOF_SECONDS=$(FORMAL_SECONDS) xargs -P $(FORMAL_JOBS) -n 1 \
	  bash tests/formal/run_proof.sh > build/formal/proofs.log 2>&1; \
	status=0; \
	for run in $(FORMAL_RUNS); do \
	  if [ -f build/formal/$$run/verdict.txt ]; then cat build/formal/$$run/verdict.txt; else echo "$$run FAIL no verdict"; status=1; fi; \
	  grep -q ' PASS ' build/formal/$$run/verdict.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

$(addprefix proof-,$(FORMAL_RUNS)): proof-%:
	@PROOF_SECONDS=$(FORMAL_SECONDS) bash tests/formal/run_proof.sh $*
