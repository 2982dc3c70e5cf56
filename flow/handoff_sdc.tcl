source flow/common.tcl

# The constraints of one mode as the timer holds them on the final layout, with the port
# budgets referred to the built clock trees.
set mode $::env(VIEW_MODE)
read_timing_libraries
read_db $build_dir/final.odb
read_spef $build_dir/final_slow.spef
set ::clock_tree_built 1
read_sdc constraints/tomato_clm_$mode.sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(DESIGN_TOP)_$mode.sdc
