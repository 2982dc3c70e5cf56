design = "designs/tomato_clm_c3.json"

# A finished layout can be judged from a copy elsewhere with -D build=FOLDER.
[vars]
build = "build/tomato_clm_c3"

[files]
synth = "$build/synth/tomato_clm_c3.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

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

# HAND-OFF VIEWS
# handoff/ holds the views of release 1.3, built from the held_start ECO of this layout and
# judged by signoff/tomato_clm_c3_held_start.toml.
