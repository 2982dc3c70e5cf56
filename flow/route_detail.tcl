source flow/common.tcl

set ::clock_tree_built 1
open_stage 8_global_route {slow fast}

# DETAILED ROUTE
# Signals keep to Metal1 to Metal5. TopMetal1 holds the supply straps alone and TopMetal2
# belongs to the transceiver.
set reports $build_dir/reports
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -output_drc $reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [open $reports/9_route_drc.rpt r]
set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
puts "router violations: $router_violations"
set antenna_count [check_antennas -report_file $reports/9_route_antennas.rpt]
puts "antenna violations: $antenna_count"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage 9_route

# REPORTS
read_extracted_parasitics 9_route
report_stage_timing 9_route
