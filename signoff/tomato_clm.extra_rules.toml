include = ["signoff/tomato_clm.limits.toml", "signoff/tomato_clm.power.toml", "signoff/tomato_clm.block.toml",
    "signoff/tomato_clm.design.toml"]
name = "tomato_clm"

# The kit's extra DRC rules, run with --only drc on the same layout as the whole run. Two deck
# parts ran for over 100 minutes each on one core, so every tool gets eight times its time.
patience = 8
