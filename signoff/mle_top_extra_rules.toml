# the kit's extra DRC rules on the final GDS that ships, which every other
# run leaves out; run with --only decks and an --out of its own
name = "mle_top"
include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

design = "designs/mle_top.json"

[vars]
results = "build/flow/results/ihp-sg13g2/mle_top/eco"
tile = "build/flow/mle_tile"

[files]
synth = "build/synth/mle_top/mle_top.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[decks]
extra_rules = true
