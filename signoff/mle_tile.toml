include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

design = "designs/mle_tile.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_tile/eco"

[files]
synth = "build/synth/mle_tile/mle_tile.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# the kit's extra rules run on one core, so they run alone on the final GDS
# by mle_tile_extra_rules.toml; every run here checks the main rules, as a
# release does
[decks]
extra_rules = false

# area and power of the recovered tile: three quarters of run 006's cell area
# and four fifths of its power at the workload
[[goal]]
figure = "cell_area_um2"
max = 1677000

[[goal]]
figure = "power_mw"
max = 134

# the tile alone, with refreshes timed just before fits leave it, so that a
# snapshot retaken after the acknowledge shows in fits_done; the three runs
# of 24 windows time 69 refreshes next to a fit besides the first run's 8
[[extra_bench]]
top = "mle_snapshot_tb"
files = ["tb/sg13g2_slgcp_1.sv", "tests/snapshot/mle_snapshot_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +windows=24", "+seed=3 +windows=24", "+seed=5 +windows=24"]
