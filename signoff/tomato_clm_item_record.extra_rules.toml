include = ["signoff/tomato_clm.limits.toml", "signoff/tomato_clm.power.toml", "signoff/tomato_clm.block.toml",
    "signoff/tomato_clm_item_record.design.toml"]
name = "tomato_clm_item_record"

# The kit's extra DRC rules, run with --only drc on the same layout as the whole run, with
# eight times every tool's time.
patience = 8
