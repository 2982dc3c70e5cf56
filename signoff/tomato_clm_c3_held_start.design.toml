design = "$build/src/designs/tomato_clm_c3.json"

# ECO HELD_START
# The fix of a start held during an update, built from the spare cells of the spares layout
# with new connections only (make ECO=held_start). Its RTL and testbench are those of the
# release with the patches in eco/held_start/, and files.synth is the patched RTL
# synthesized again.
[vars]
base = "build/tomato_clm_c3"
build = "build/tomato_clm_c3/eco/held_start"

[files]
synth = "$build/synth/tomato_clm_c3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# Every cell keeps its place and master, fill included, and TopMetal1 and TopMetal2 stay as
# they were, so only the wires and vias of Metal1 to Metal5 change.
[frozen]
start = "$base/eco/spares/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change: spare inputs leave their tie cells for the fix's nets, and the nets with changed pins are routed again on Metal1 to Metal5"

# TARGETS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# RELEASE 1.2 BARS, MOVED BY THE COST OF THE ECOS
# Clock power may rise by what the spares cost on the router's moved clock wires (0.0035 mW,
# run r23) and by the fix's register on a clock leaf (0.0028 mW), so 8.65 mW becomes
# 8.656 mW. The spares and the fix leave setup and hold as they were.
[[goal]]
figure = "clock_power_mw"
max = 8.656

[[goal]]
figure = "setup_slack_ns"
min = 0.758

[[goal]]
figure = "hold_slack_ns"
min = 0.082
