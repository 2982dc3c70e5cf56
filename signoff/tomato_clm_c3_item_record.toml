include = ["signoff/tomato_clm_c3.limits.toml", "signoff/tomato_clm_c3.power.toml", "signoff/tomato_clm_c3.block.toml",
    "signoff/tomato_clm_c3_item_record.design.toml"]

# DECKS
[decks]
extra_rules = false
