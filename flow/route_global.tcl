source flow/common.tcl

set ::clock_tree_built 1
open_stage 7_cts {slow fast}

set block [ord::get_db_block]

# INPUT DIODES
# The transceiver sees this block through its abstract, which carries no antenna values, so
# each input gets a diode beside its pin for the wire that reaches it from outside.
# The clock inputs are left out, so the tree's root nets keep their own loads.
set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set diode [odb::dbInst_create $block $diode_master "input_diode_[incr diode_count]"]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin xMin] [$pin yMin]
    $diode setPlacementStatus PLACED
}
puts "input diodes: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing 8_global_route_before_repair

# TIMING REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# CLK_RAMP BALANCE
# Where the design sets a target, the ramp clock's ends are set again on global-route wires
# once setup is repaired, so that the hold repair sees the final tree.
if {$clock_route_target > 0} {
    detailed_placement
    global_route -end_incremental
    source flow/clock_tree.tcl
    set_propagated_clock [all_clocks]
    set balance_lines [upsize_wide_leaves]
    detailed_placement
    global_route -congestion_iterations 100
    set balance_lines [concat $balance_lines [route_balance_clock_ends route $clock_balance_rounds]]
    set balance_lines [concat $balance_lines [trim_clock_ends route]]
    set balance_lines [concat $balance_lines [route_balance_clock_ends route_trimmed 2]]
    set balance_lines [concat $balance_lines [trim_sram_clocks -global_routing $clock_route_sram_lead]]
    global_route -congestion_iterations 100
    file mkdir $build_dir/reports
    set report [open $build_dir/reports/8_global_route_clock_balance.rpt w]
    puts $report [join $balance_lines \n]
    close $report

    # The port budgets refer to a register clock pin chosen when the constraints are read,
    # and the balance has moved it, so they are read again before the hold repair.
    read_sdc $func_sdc
    estimate_parasitics -global_routing
    global_route -start_incremental
}
repair_timing -hold -hold_margin $hold_margin

# The func constraints hold the scan inputs at 0, so the path from each scan_in to its
# chain's first flop meets its hold check only in shift. It is repaired there too, and the
# func constraints are read again after.
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $shift_sdc
repair_timing -hold -hold_margin $hold_margin
read_sdc $func_sdc
detailed_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
set antenna_count [check_antennas -report_file $build_dir/reports/8_global_route_antennas.rpt]
puts "antenna violations after repair: $antenna_count"
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage_timing 8_global_route

save_stage 8_global_route
