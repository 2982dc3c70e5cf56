design = "designs/tomato_clm_c3.json"

# ECO SPARES
# Spare cells placed into the released layout in place of fill, inputs tied low, outputs
# open (make ECO=spares). Nothing else of the layout may change.
[vars]
base = "build/tomato_clm_c3"
build = "build/tomato_clm_c3/eco/spares"

[files]
synth = "$base/synth/tomato_clm_c3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

[frozen]
start = "$base/pnr/final.def"
keep = ["placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new; their flip-flops, clock pin tied low, count as new registers of the clock trees"

# RELEASE 1.2 BARS
# The spares switch nothing and hang on no clock, so the released layout's bars hold.
[[goal]]
figure = "clock_power_mw"
max = 8.65

[[goal]]
figure = "setup_slack_ns"
min = 0.758

[[goal]]
figure = "hold_slack_ns"
min = 0.082
