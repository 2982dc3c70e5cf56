design = "designs/tomato_clm_c3.json"

# A finished layout can be judged from a copy elsewhere with -D build=FOLDER.
[vars]
build = "build/tomato_clm_c3"

[files]
synth = "$build/synth/tomato_clm_c3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# HAND-OFF VIEWS
# The views that the transceiver reads are committed under handoff/; make handoff builds
# them again from the routed database before every whole run.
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

# RELEASE 1.2 BARS
# Against run r16, the first pass: the clock's power and the slacks may not get worse.
[[goal]]
figure = "clock_power_mw"
max = 8.65

[[goal]]
figure = "setup_slack_ns"
min = 0.758

[[goal]]
figure = "hold_slack_ns"
min = 0.082
