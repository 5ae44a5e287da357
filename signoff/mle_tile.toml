include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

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
# snapshot retaken after the acknowledge shows in fits_done
[[extra_bench]]
top = "mle_snapshot_tb"
files = ["tb/sg13g2_slgcp_1.sv", "tests/snapshot/mle_snapshot_tb.sv"]
plusargs = ["+seed=1"]
