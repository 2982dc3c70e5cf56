include = ["signoff/tomato_clm.limits.toml", "signoff/tomato_clm.power.toml", "signoff/tomato_clm.block.toml",
    "signoff/tomato_clm_item_record.design.toml"]

# DECKS
[decks]
extra_rules = false
