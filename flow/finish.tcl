source flow/common.tcl

set ::clock_tree_built 1
open_stage 10_eco {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# FINAL DATABASE
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v

# PARASITICS
read_extracted_parasitics final

# REPORTS
report_stage_timing final
