design = "$build/src/design.json"

# ECO HELD_START
# The fix of a start held during an update, built from the spare cells of the spares layout
# with new connections only (make ECO=held_start). Its RTL and testbench are those of the
# release with the patches in eco/held_start/, and files.synth is the patched RTL
# synthesized again.
[vars]
base = "build"
build = "build/eco/held_start"

[files]
synth = "$build/synth/tomato_clm.v"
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
