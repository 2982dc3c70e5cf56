include = ["signoff/tomato_clm.limits.toml", "signoff/tomato_clm.power.toml", "signoff/tomato_clm.block.toml",
    "signoff/tomato_clm.design.toml"]

# DECKS
# Over 10,000 cells the kit's extra rules run on one core each for hours on this layout, so a
# whole run leaves them out, as a release does. signoff/tomato_clm.extra_rules.toml runs them
# on their own with --only drc, and each such run is recorded.
[decks]
extra_rules = false
