include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

# the testbench as patched for the count of fits_flagged, in a copy of the
# sources that make eco-src writes
design = "build/eco/src/designs/mle_top.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_top/eco"
tile = "build/flow/mle_tile"

[files]
synth = "build/synth/mle_top/mle_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# the kit's extra rules run on one core, so they run alone on the final GDS
# by mle_top_extra_rules.toml; every run here checks the main rules, as a
# release does
[decks]
extra_rules = false

# the bench's run of the case non_finite, whose vectors stand in the copy
# alone: each tile gets a fit flagged non_finite, which fits_flagged counts,
# and one flagged saturated and clamped, which it leaves out
[[extra_bench]]
top = "mle_tb"
files = ["build/eco/src/tb/mle_tb_pkg.sv", "build/eco/src/tb/sg13g2_slgcp_1.sv", "build/eco/src/tb/mle_tb.sv"]
plusargs = ["+test=non_finite +cases=build/eco/src/tests/cases"]
