source flow/common.tcl

# One corner a session: with both loaded, the fast view would carry the slow corner's clock
# to output and hide hold misses at the transceiver's level.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set libraries [dict get {slow KIT_SLOW_LIBS fast KIT_FAST_LIBS} $corner]
foreach lib $::env($libraries) {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

# CONSTRAINTS
# The port drivers belong to the level above, and a driver in the view would add its delay
# to every arc, so set_driving_cell is skipped while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell constraint_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename constraint_driving_cell set_driving_cell

set names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set view_name $::env(DESIGN_TOP)_[dict get $names $corner]
write_timing_model -library_name $view_name -cell_name $::env(DESIGN_TOP) $view_dir/$view_name.lib
report_clock_latency -digits 3
