design = "$build/src/designs/tomato_clm_c3.json"

# ECO ITEM_RECORD
# The mend of the ramp-reset fix's item record, built from the spare cells of the ramp_reset
# layout with new connections only (make ECO=item_record). Its RTL and testbench are those of
# the release with the patches in eco/held_start/, eco/ramp_reset/ and eco/item_record/, and
# files.synth is the patched RTL synthesized again.
[vars]
base = "build/tomato_clm_c3"
build = "build/tomato_clm_c3/eco/item_record"

[files]
synth = "$build/synth/tomato_clm_c3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# Every cell keeps its place and master, fill included, and TopMetal1 and TopMetal2 stay as
# they were, so only the wires and vias of Metal1 to Metal5 change.
[frozen]
start = "$base/eco/ramp_reset/pnr/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopMetal2"]
reason = "a metal-only change: the inputs of two spare gates leave their tie cells for the parity's nets, and the nets with changed pins are routed again on Metal1 to Metal5"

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

# HAND-OFF VIEWS
# From release 1.5 the views that the transceiver reads under handoff/ are this layout's,
# with the list of spare cells; make handoff builds them again before every whole run.
[[rebuilt]]
built = "$build/handoff/tomato_clm_c3.lef"
committed = "handoff/tomato_clm_c3.lef"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3_slow_1p08V_125C.lib"
committed = "handoff/tomato_clm_c3_slow_1p08V_125C.lib"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3_fast_1p32V_m40C.lib"
committed = "handoff/tomato_clm_c3_fast_1p32V_m40C.lib"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3_func.sdc"
committed = "handoff/tomato_clm_c3_func.sdc"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3_shift.sdc"
committed = "handoff/tomato_clm_c3_shift.sdc"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3.pins"
committed = "handoff/tomato_clm_c3.pins"

[[rebuilt]]
built = "$build/handoff/tomato_clm_c3.spares"
committed = "handoff/tomato_clm_c3.spares"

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
