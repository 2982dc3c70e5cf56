source flow/common.tcl

open_stage 3_pdn

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# MOMENT NETWORK DENSITY
# The moment trees cross every lane's bits in one spot, so their region is held to a lower
# density and the placement is spread again from where it stands.
lassign [moment_region] x0 y0 x1 y1 count
set moment_region [list $x0 $y0 $x1 $y1]
puts [format "moment network region: (%.1f %.1f) (%.1f %.1f) um, %d cells, density %d%%" {*}$moment_region $count $moment_density]
set moment_blockage [create_blockage -region $moment_region -max_density $moment_density]
global_placement -incremental -density $placement_density

# The detailed placer takes a partial blockage for a hard one, so the blockage goes once the
# cells are spread.
odb::dbBlockage_destroy $moment_blockage

report_floorplan_utilization
save_stage 4_global
