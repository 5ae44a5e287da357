include = ["signoff/mle_tile.limits.toml", "signoff/mle_tile_common.toml"]

# the kit's extra rules run on one core, so they run alone on the final GDS
# by mle_tile_extra_rules.toml; every run here checks the main rules, as a
# release does
[decks]
extra_rules = false
