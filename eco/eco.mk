# A copy of the sources with the testbench patched to count singular and
# non_finite fits alone in fits_flagged, as the RTL does, and with the case
# non_finite among its vectors. The locked testbench counts every flagged fit,
# so sign-off runs the copy, whose design files name the copy's files.
ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_COPIED = rtl tb tests model designs
ECO_PATCHES = eco/bench.patch
ECO_DESIGNS = $(ECO_SRC)/designs/mle_tile.json $(ECO_SRC)/designs/mle_top.json

$(eval $(call content_stamp,eco_src,$(ECO_PATCHES) eco/relocate_designs.py eco/non_finite_case.py $(sort $(shell find $(ECO_COPIED) -type f))))

# A failed step removes the copy, because its design files would otherwise
# stand newer than the stamp and hold off the next attempt.
$(ECO_DESIGNS) &: $(call stamp,eco_src)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch || { rm -rf $(ECO_SRC); exit 1; }; \
	done
	python3 eco/relocate_designs.py $(ECO_SRC) $(ECO_DESIGNS) || { rm -rf $(ECO_SRC); exit 1; }
	python3 eco/non_finite_case.py $(ECO_SRC)/tests/cases || { rm -rf $(ECO_SRC); exit 1; }

.PHONY: eco-src eco-bench
eco-src: $(ECO_DESIGNS)

# the patched benches on the RTL, then on the RTL with the count of every
# flagged fit, where they must fail on fits_flagged alone
eco-bench: $(ECO_DESIGNS)
	bash eco/bench.sh
