design = "design.json"

# A finished layout can be judged from a copy elsewhere with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/tomato_clm.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# HAND-OFF VIEWS
# The views that the transceiver reads are committed under handoff/; make handoff builds
# them again from the routed database before every whole run.
[[rebuilt]]
built = "$build/handoff/tomato_clm.lef"
committed = "handoff/tomato_clm.lef"

[[rebuilt]]
built = "$build/handoff/tomato_clm_slow_1p08V_125C.lib"
committed = "handoff/tomato_clm_slow_1p08V_125C.lib"

[[rebuilt]]
built = "$build/handoff/tomato_clm_fast_1p32V_m40C.lib"
committed = "handoff/tomato_clm_fast_1p32V_m40C.lib"

[[rebuilt]]
built = "$build/handoff/tomato_clm_func.sdc"
committed = "handoff/tomato_clm_func.sdc"

[[rebuilt]]
built = "$build/handoff/tomato_clm_shift.sdc"
committed = "handoff/tomato_clm_shift.sdc"

[[rebuilt]]
built = "$build/handoff/tomato_clm.pins"
committed = "handoff/tomato_clm.pins"
