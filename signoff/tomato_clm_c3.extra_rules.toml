include = ["signoff/tomato_clm_c3.limits.toml", "signoff/tomato_clm_c3.power.toml", "signoff/tomato_clm_c3.block.toml",
    "signoff/tomato_clm_c3.design.toml"]
name = "tomato_clm_c3"

# The kit's extra DRC rules, run with --only drc on the same layout as the whole run. Two deck
# parts ran for over 100 minutes each on one core on tomato_clm, so every tool gets eight
# times its time.
patience = 8
