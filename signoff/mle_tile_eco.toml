name = "mle_tile"
include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

# the fits_flagged change as a metal-only ECO on the base's final layout,
# judged against the patched sources and their resynthesized netlist
design = "build/eco/src/designs/mle_tile.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_tile/change"
base = "build/flow/results/ihp-sg13g2/mle_tile/eco"

[files]
synth = "build/eco/synth/mle_tile/mle_tile.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = false

# base layers, placement, clock tree and pins as in the base, and the power
# grid's masks (Via4 and above) held. The change routes on Metal1 to Metal3
# with Via1 and Via2, and takes out one Metal4 wire with its two Via3 where a
# net that lost a pin is routed again below Metal4.
[frozen]
start = "$base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# no cell added or moved, and at most twice the three nets that the change
# was planned to reroute
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# the base's area and power goals
[[goal]]
figure = "cell_area_um2"
max = 1677000

[[goal]]
figure = "power_mw"
max = 134

# the patched snapshot bench, with fits_flagged counting singular and
# non_finite fits alone, in the base's runs, one with a fit flagged
# saturated and clamped (seed 9) and one with a fit flagged saturated alone
# (seed 3099)
[[extra_bench]]
top = "mle_snapshot_tb"
files = ["build/eco/src/tb/sg13g2_slgcp_1.sv", "build/eco/src/tests/snapshot/mle_snapshot_tb.sv"]
plusargs = ["+seed=1", "+seed=9", "+seed=3099", "+seed=2 +windows=24", "+seed=3 +windows=24", "+seed=5 +windows=24"]
