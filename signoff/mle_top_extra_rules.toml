# the kit's extra DRC rules on the final GDS, which every other run leaves
# out; run with --only decks and an --out of its own
name = "mle_top"
include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

[decks]
extra_rules = true
