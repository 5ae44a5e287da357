include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

design = "designs/mle_top.json"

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

# the thirteenth of the bench's runs, since the design holds twelve: the
# sustained case under random result pauses, scratch writes, setting reads and
# counter refreshes. It reaches no line or branch of the RTL that the twelve
# leave out (run 009's coverage), and it runs with the others in make bench.
[[extra_bench]]
top = "mle_tb"
files = ["tb/mle_tb_pkg.sv", "tb/sg13g2_slgcp_1.sv", "tb/mle_tb.sv"]
plusargs = ["+test=traffic +seed=17"]
