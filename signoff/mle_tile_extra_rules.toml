# the kit's extra DRC rules on the final GDS, which every other run leaves
# out; run with --only decks and an --out of its own
name = "mle_tile"
include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

[decks]
extra_rules = true
