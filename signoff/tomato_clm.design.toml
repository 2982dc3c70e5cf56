design = "design.json"

# A finished layout can be judged from a copy elsewhere with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/tomato_clm.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

# HAND-OFF VIEWS
# handoff/ holds the views of release 1.3, built from the held_start ECO of this layout and
# judged by signoff/tomato_clm_held_start.toml.
