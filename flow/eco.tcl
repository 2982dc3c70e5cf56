source flow/common.tcl

set ::clock_tree_built 1
open_stage 9_route {slow fast}
set block [ord::get_db_block]
set reports $build_dir/reports

# SRAM PINS
set sram_inputs {}
set sram_clock_pins {}
foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^A_(ADDR|DIN|BM|MEN|WEN|REN)\M} $pin] && [$iterm getNet] ne "NULL"} {
            lappend sram_inputs [get_pins [$sram getName]/$pin]
        }
    }
    lappend sram_clock_pins [get_pins [$sram getName]/A_CLK]
}

proc worst_hold {pins} {
    set worst 1e30
    foreach pin $pins {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}

# Worst slacks of both modes at both corners, and worst hold at the SRAM inputs over both
# corners.
proc stage_slacks {} {
    set slacks {}
    foreach corner {slow fast} {
        dict set slacks "func $corner setup" [sta::worst_slack -max -corner $corner]
        dict set slacks "func $corner hold" [sta::worst_slack -min -corner $corner]
    }
    dict set slacks "func SRAM inputs hold" [worst_hold $::sram_inputs]
    unset_case_analysis [get_ports {scan_in[*]}]
    read_sdc $::shift_sdc
    foreach corner {slow fast} {
        dict set slacks "shift $corner setup" [sta::worst_slack -max -corner $corner]
        dict set slacks "shift $corner hold" [sta::worst_slack -min -corner $corner]
    }
    read_sdc $::func_sdc
    return $slacks
}

# Master, place and signal nets of every cell.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

# Cells added, resized, moved and removed between two states, and the nets to route again.
# These are all nets of such cells, and of the other cells the nets of pins that changed net.
proc compare_cells {before after} {
    set changes [dict create added {} resized {} moved {} removed {} nets {}]
    dict for {name state} $after {
        lassign $state master location orient nets
        if {![dict exists $before $name]} {
            dict set changes added $name $master
            foreach net [dict values $nets] {
                dict set changes nets $net 1
            }
            continue
        }
        lassign [dict get $before $name] old_master old_location old_orient old_nets
        if {$old_master ne $master || $old_location ne $location || $old_orient ne $orient} {
            if {$old_master ne $master} {
                dict set changes resized $name "$old_master $master"
            } else {
                dict set changes moved $name $master
            }
            foreach net [concat [dict values $old_nets] [dict values $nets]] {
                dict set changes nets $net 1
            }
            continue
        }
        foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $nets]]] {
            set old_net [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
            set net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
            if {$old_net ne $net} {
                dict set changes nets $old_net 1
                dict set changes nets $net 1
            }
        }
    }
    dict for {name state} $before {
        if {[dict exists $after $name]} continue
        dict set changes removed $name [lindex $state 0]
        foreach net [dict values [lindex $state 3]] {
            dict set changes nets $net 1
        }
    }
    dict unset changes nets ""
    return $changes
}

# Hold repair can leave a few ends under the margin, and each of them gets a delay cell
# before its pin.
proc repair_hold {} {
    repair_timing -hold -hold_margin $::eco_hold_margin {*}$::env(ECO_HOLD_REPAIR_OPTIONS)
    set ends [find_timing_paths -path_delay min -slack_max $::eco_hold_margin -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {[llength [get_ports -quiet $pin]]} {
            puts "hold under the margin at port $pin"
            continue
        }
        insert_buffer -buffer_cell $::eco_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold_net
        puts "delay cell before $pin"
    }
}

# EXTRACTED TIMING BEFORE
# The port budgets refer to a register clock pin chosen when the constraints are read, so
# they are read again on the extracted parasitics, before and after the ECO alike.
read_extracted_parasitics 10_eco_before
read_sdc $func_sdc
report_stage_timing 10_eco_before
set slacks_before [stage_slacks]
set cells_before [cell_states]

# TIMING REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning

# A pin's hold uncertainty replaces that of its clock. With none on the SRAM clock pins the
# worst SRAM hold slack shows the clock's own, and while hold is repaired those pins carry
# it plus the difference of the margins.
set sram_hold [worst_hold $sram_inputs]
set_clock_uncertainty -hold 0 $sram_clock_pins
set clock_hold_uncertainty [expr {[worst_hold $sram_inputs] - $sram_hold}]
puts [format "clock hold uncertainty at the SRAM clock pins: %.3f ns" $clock_hold_uncertainty]
set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $eco_sram_hold_margin - $eco_hold_margin}] $sram_clock_pins
repair_hold

# Shift times the scan paths that func holds still, so hold is repaired there too.
unset_case_analysis [get_ports {scan_in[*]}]
read_sdc $shift_sdc
repair_hold
read_sdc $func_sdc
unset_clock_uncertainty -hold $sram_clock_pins

# PLACEMENT OF THE CHANGES
# Repair shifts neighbours to make room for the cells that it grows. Every cell that keeps
# its master goes back to its place and is locked, so only new and resized cells are
# placed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} continue
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES OF THE CHANGED NETS
set changes [compare_cells $cells_before [cell_states]]
set rerouted 0
foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "nets to reroute: $rerouted"
global_route -end_incremental

# DETAILED ROUTE
# The layers and settings of the routing stage.
proc route_changes {} {
    set report $::build_dir/reports/10_eco_drc.rpt
    detailed_route -bottom_routing_layer [lindex $::routing_layers 0] -top_routing_layer [lindex $::routing_layers end] \
        -output_drc $report -droute_end_iter 64 -verbose 1
    set markers [open $report r]
    set violations [regexp -all -line {^\s*violation type} [read $markers]]
    close $markers
    return $violations
}
set router_violations [route_changes]
puts "router violations: $router_violations"

# ANTENNAS
# Rerouted long nets can break the antenna rules again.
set antenna_count [check_antennas -report_file $reports/10_eco_antennas.rpt]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    set router_violations [route_changes]
    set antenna_count [check_antennas -report_file $reports/10_eco_antennas.rpt]
}
puts "antenna violations: $antenna_count"
global_connect

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set file [open $reports/10_eco_changes.rpt w]
puts $file [format "ECO on 9_route: setup margin %.2f ns, hold margin %.2f ns, %.2f ns at the SRAM inputs\n" \
    $setup_margin $eco_hold_margin $eco_sram_hold_margin]
set added [dict get $changes added]
set resized [dict get $changes resized]
set moved [dict get $changes moved]
set removed [dict get $changes removed]
if {![dict size $added] && ![dict size $resized] && ![dict size $moved] && ![dict size $removed]} {
    puts $file "The ECO changed nothing: no cell was added, resized, moved or removed."
}
puts $file "cells added: [dict size $added]"
foreach master [lsort -unique [dict values $added]] {
    set names [lsort [dict keys [dict filter $added value $master]]]
    puts $file "  $master [llength $names]: [join $names]"
}
puts $file "cells resized: [dict size $resized]"
dict for {name masters} $resized {
    puts $file "  $name: [join $masters { -> }]"
}
puts $file "cells moved without a change of master: [dict size $moved]"
foreach name [dict keys $moved] {
    puts $file "  $name"
}
puts $file "cells removed: [dict size $removed]"
dict for {name master} $removed {
    puts $file "  $name ($master)"
}
puts $file "nets rerouted: [dict size [dict get $changes nets]]"
puts $file "router violations: $router_violations"
puts $file "antenna violations: $antenna_count"
close $file

if {$router_violations > 0 || $antenna_count > 0} {
    error "ECO route: $router_violations router violations, $antenna_count antenna violations"
}

save_stage 10_eco

# EXTRACTED TIMING AFTER
read_extracted_parasitics 10_eco
read_sdc $func_sdc
report_stage_timing 10_eco
set slacks_after [stage_slacks]

set file [open $reports/10_eco_changes.rpt a]
puts $file ""
puts $file [format "%-24s %9s %9s   (ns, extracted)" "worst slack" before after]
dict for {check before} $slacks_before {
    puts $file [format "%-24s %+9.3f %+9.3f" $check $before [dict get $slacks_after $check]]
}
close $file
set file [open $reports/10_eco_changes.rpt r]
puts [read $file]
close $file
