source flow/common.tcl

open_stage 5_stitch

# ELECTRICAL REPAIR
# scan_en is held by case analysis in the constraints, so its tree is asked for by name.
estimate_parasitics -placement
repair_design -case_ports
global_connect

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
puts "scan_en drives $scan_enable_loads pins after repair"
if {$scan_enable_loads > 8} {
    error "scan_en has no buffer tree: $scan_enable_loads loads on its port net"
}

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
# Func mode at the slow corner, with the constraints' 5% derates and uncertainty, on ideal
# clocks and placement wires.
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
set utilization [open $reports/6_place_utilization.rpt w]
puts $utilization [report_floorplan_utilization]
close $utilization
report_design_area > $reports/6_place_area.rpt
report_wns -digits 3 > $reports/6_place_timing.rpt
report_tns -digits 3 >> $reports/6_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $reports/6_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    >> $reports/6_place_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/6_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_place_electrical.rpt
report_wns -digits 3
report_tns -digits 3

save_stage 6_place
write_verilog $build_dir/6_place.v
