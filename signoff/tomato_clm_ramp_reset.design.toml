design = "$build/src/design.json"

# ECO RAMP_RESET
# The fix of the configuration answers across a ramp reset, built from the spare cells of the
# held_start layout with new connections only (make ECO=ramp_reset). Its RTL and testbench
# are those of the release with the patches in eco/held_start/ and eco/ramp_reset/, and
# files.synth is the patched RTL synthesized again.
[vars]
base = "build"
build = "build/eco/ramp_reset"

[files]
synth = "$build/synth/tomato_clm.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# Every cell keeps its place and master, fill included, and TopMetal1 and TopMetal2 stay as
# they were, so only the wires and vias of Metal1 to Metal5 change.
[frozen]
start = "$base/eco/held_start/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change: spare inputs leave their tie cells for the fix's nets, two registers' reset pins move to tie-high outputs, and the nets with changed pins are routed again on Metal1 to Metal5"

# CROSSINGS OF THE FIX
# In addition to the block's own, which every configuration shares.
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_bridge_ramp.record_q"]
reason = "the ramp half's record of the last item done, into the engine's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_engine.parity_q"]
reason = "the engine's parity of the item in flight, held from before the request until the item's answer is taken, and taken into the record when the ramp half completes the item"

# TARGETS
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
