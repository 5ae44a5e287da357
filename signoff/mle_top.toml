include = ["signoff/mle_top.limits.toml", "signoff/mle_top_common.toml"]

# the kit's extra rules run on one core, so they run alone on the final GDS
# by mle_top_extra_rules.toml; every run here checks the main rules, as a
# release does
[decks]
extra_rules = false
