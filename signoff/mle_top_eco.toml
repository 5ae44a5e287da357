name = "mle_top"
include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

# the top with the changed tile: its own layout as in the base, the tile's
# GDS and timing views written again from the tile's ECO
design = "build/eco/src/designs/mle_top.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_top/change"
base = "build/flow/results/ihp-sg13g2/mle_top/eco"
tile = "build/flow/mle_tile_change"

[files]
synth = "build/synth/mle_top/mle_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = false

# the top's own layout as in the base, on every mask
[frozen]
start = "$base/6_final.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
  "TopMetal1", "TopVia2", "TopMetal2"]

[[goal]]
figure = "nets_rerouted"
max = 0
