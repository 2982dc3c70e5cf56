design = "$build/src/designs/tomato_clm_c3.json"

# ECO RAMP_RESET
# The fix of the configuration answers across a ramp reset, built from the spare cells of the
# held_start layout with new connections only (make ECO=ramp_reset). Its RTL and testbench
# are those of the release with the patches in eco/held_start/ and eco/ramp_reset/, and
# files.synth is the patched RTL synthesized again.
[vars]
base = "build/tomato_clm_c3"
build = "build/tomato_clm_c3/eco/ramp_reset"

[files]
synth = "$build/synth/tomato_clm_c3.v"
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

# RELEASE 1.2 BARS, MOVED BY THE COST OF THE ECOS
# Clock power may rise by what the spares cost on the router's moved clock wires (0.0035 mW,
# run r23), by the held-start register on a clock leaf (0.0028 mW), and by the ramp-reset
# fix, whose power run on the workload gave 0.035 mW more than the held_start layout's: the
# fabric half's answer bank now takes the clock in every cycle in which the engine waits with
# a matching record, and five registers sit on clock leaves. So 8.65 mW becomes 8.691 mW. The
# ECOs leave setup and hold as they were.
[[goal]]
figure = "clock_power_mw"
max = 8.691

[[goal]]
figure = "setup_slack_ns"
min = 0.758

[[goal]]
figure = "hold_slack_ns"
min = 0.082
