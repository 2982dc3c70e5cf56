design = "design.json"

# ECO SPARES
# Spare cells placed into the released layout in place of fill, inputs tied low, outputs
# open (make ECO=spares). Nothing else of the layout may change.
[vars]
base = "build"
build = "build/eco/spares"

[files]
synth = "$base/synth/tomato_clm.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

[frozen]
start = "$base/pnr/final.def"
keep = ["placement", "clock_tree", "logic", "ports", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "the spare cells and their tie cells are new; their flip-flops, clock pin tied low, count as new registers of the clock trees"
