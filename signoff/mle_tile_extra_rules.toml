# the kit's extra DRC rules on the final GDS that ships, which every other
# run leaves out; run with --only decks and an --out of its own
name = "mle_tile"
include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

design = "designs/mle_tile.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_tile/eco"

[files]
synth = "build/synth/mle_tile/mle_tile.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = true
