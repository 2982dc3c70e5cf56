include = "signoff/tomato_clm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/tomato_clm.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tomato_clm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tomato_clm_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped after the floorplan and the eight chains stitched by location after global placement"
