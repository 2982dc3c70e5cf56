include = ["signoff/tomato_clm_c3.limits.toml", "signoff/tomato_clm_c3.power.toml", "signoff/tomato_clm_c3.block.toml",
    "signoff/tomato_clm_c3.design.toml"]

# DECKS
# Over 10,000 cells the kit's extra rules run on one core each for hours on this layout, so a
# whole run leaves them out, as a release does.
[decks]
extra_rules = false
