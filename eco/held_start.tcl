source eco/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE_BUILD)/final.odb
read_sdc $func_sdc
set_wire_estimates
set_corner_wire_estimates
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# BASE TIMING
read_extracted_parasitics held_start_before
read_sdc $func_sdc
report_stage_timing held_start_before
set cells_before [cell_states]

# REGISTERS OF THE FIX
# The fix is found by register names, which synthesis keeps, so that it reads the same in
# both designs. Each register's output net carries its name.
proc register_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc register_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver of [$net getName]"
}

set shadow_event [register_net u_moment.shadow_event]
set learn [register_net {u_cfg.u_regs.control_q[0]}]
set busy [register_net u_update.busy_q]
set job_learn [register_net u_update.job_learn_q]
set increment_now [register_net u_update.increment_now_q]
set entry_capture [register_net u_update.entry_capture_q]
set read_wanted [register_net u_update.read_wanted_q]
set update_cells [lmap net [list $busy $job_learn $increment_now $entry_capture $read_wanted] {register_cell $net}]
set fix_cells [lmap net [list $busy $job_learn $increment_now $entry_capture $read_wanted $shadow_event] {register_cell $net}]

set xs [lmap inst $fix_cells {[$inst getBBox] xCenter}]
set ys [lmap inst $fix_cells {[$inst getBBox] yCenter}]
set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts [format "registers of the fix around (%.1f, %.1f) um, spread %.1f x %.1f um" [um $center_x] [um $center_y] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]

# SPARES
# The nearest free spare of each kind to the registers of the fix. A spare's inputs leave
# its tie cell as they are connected.
set used {}
proc take_spare {master} {
    set best NULL
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] || [dict exists $::used $name]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $::center_x) + abs([$box yCenter] - $::center_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no free spare $master"
    }
    dict set ::used [$best getName] $master
    return $best
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_output {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    connect_pin $inst $pin $net
    return $net
}

# The clock and reset of the new register: a leaf net of the same tree as the update's own
# registers, with a sink to spare under the fanout limit, whose driver lies nearest. A net
# belongs to the tree of the first net above it that no buffer drives, which is the clock
# port for the ungated clock and the reset synchronizer's output for the reset.
set roots {}
proc net_root {net} {
    set start [$net getName]
    if {[dict exists $::roots $start]} {
        return [dict get $::roots $start]
    }
    for {set step 0} {$step < 40} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    dict set ::roots $start [$net getName]
    return [$net getName]
}

proc nearest_net {pin target} {
    set root [net_root [[[lindex $::update_cells 0] findITerm $pin] getNet]]
    set box [$target getBBox]
    set best NULL
    set best_distance 1e30
    set seen {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "NULL" || $sinks >= $::clock_fanout || [net_root $net] ne $root} continue
        set dbox [$driver getBBox]
        set distance [expr {abs([$dbox xCenter] - [$box xCenter]) + abs([$dbox yCenter] - [$box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no $pin net of $root with room for [$target getName]"
    }
    puts [format "%s of %s: %s, its driver %.1f um away" $pin [$target getName] [$best getName] [um $best_distance]]
    return $best
}

global_route -start_incremental

# ENTRY READY
# entry_ready_q = ~shadow_event & (entry_ready_q | entry_capture_q)
set ready_flop [take_spare sg13g2_sdfrbpq_1]
set entry_ready [new_output $ready_flop Q u_update.entry_ready_q]
connect_pin $ready_flop CLK [nearest_net CLK $ready_flop]
connect_pin $ready_flop RESET_B [nearest_net RESET_B $ready_flop]
set hold_gate [take_spare sg13g2_nor2_1]
connect_pin $hold_gate A $entry_ready
connect_pin $hold_gate B $entry_capture
set ready_gone [new_output $hold_gate Y held_start_ready_gone]
set ready_gate [take_spare sg13g2_nor2_1]
connect_pin $ready_gate A $shadow_event
connect_pin $ready_gate B $ready_gone
connect_pin $ready_flop D [new_output $ready_gate Y held_start_ready_next]

# LEARN FLAG
# job_learn_q = shadow_event ? learn : job_learn_q & (~increment_now_q | entry_ready_q)
set increment_inverter [take_spare sg13g2_inv_1]
connect_pin $increment_inverter A $increment_now
set no_increment [new_output $increment_inverter Y held_start_no_increment]
set keep_gate [take_spare sg13g2_o21ai_1]
connect_pin $keep_gate A1 $no_increment
connect_pin $keep_gate A2 $entry_ready
connect_pin $keep_gate B1 $job_learn
set drop [new_output $keep_gate Y held_start_learn_drop]
set keep_inverter [take_spare sg13g2_inv_1]
connect_pin $keep_inverter A $drop
set keep [new_output $keep_inverter Y held_start_learn_keep]
set learn_mux [take_spare sg13g2_mux2_1]
connect_pin $learn_mux S $shadow_event
connect_pin $learn_mux A1 $learn
connect_pin $learn_mux A0 $keep
connect_pin [register_cell $job_learn] D [new_output $learn_mux X held_start_learn_next]

# LATE WORD
# entry_capture_q takes its old input only while the update is busy.
set capture_flop [register_cell $entry_capture]
set capture_input [[$capture_flop findITerm D] getNet]
set capture_gate [take_spare sg13g2_nand2_1]
connect_pin $capture_gate A $capture_input
connect_pin $capture_gate B $busy
set capture_off [new_output $capture_gate Y held_start_capture_off]
set capture_inverter [take_spare sg13g2_inv_1]
connect_pin $capture_inverter A $capture_off
connect_pin $capture_flop D [new_output $capture_inverter Y held_start_capture_next]

# WAITING READ
# The logic that read_wanted_q feeds sees it only while the update is busy. The scan path
# keeps the register's own output.
set read_loads {}
foreach iterm [$read_wanted getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    lappend read_loads $iterm
}
set read_gate [take_spare sg13g2_nand2_1]
connect_pin $read_gate A $read_wanted
connect_pin $read_gate B $busy
set read_off [new_output $read_gate Y held_start_read_off]
set read_inverter [take_spare sg13g2_inv_1]
connect_pin $read_inverter A $read_off
set read_on [new_output $read_inverter Y held_start_read_on]
foreach iterm $read_loads {
    $iterm disconnect
    $iterm connect $read_on
}

# ROUTE THE CHANGED NETS
# Only connections change, so the wires of every net with a changed pin are taken out and
# routed again.
set changes [compare_cells $cells_before [cell_states]]
foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $reports/held_start_drc.rpt
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [open $drc_report r]
set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
set antenna_count [check_antennas -report_file $reports/held_start_antennas.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_count"

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set unexpected {}
foreach kind {added resized moved removed} {
    dict for {name master} [dict get $changes $kind] {
        lappend unexpected "$kind $name"
    }
}
set file [open $reports/held_start.rpt w]
puts $file [format "registers of the fix around (%.1f, %.1f) um" [um $center_x] [um $center_y]]
puts $file "spares used: [dict size $used]"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    puts $file [format "  %-14s %-16s (%7.1f, %7.1f) um, %5.1f um from the registers, drives %s" $name [dict get $used $name] \
        [um [$box xMin]] [um [$box yMin]] \
        [um [expr {abs([$box xCenter] - $center_x) + abs([$box yCenter] - $center_y)}]] [join $outputs]]
}
puts $file "nets with changed pins, rerouted: [dict size [dict get $changes nets]]"
puts $file "cells added, resized, moved or removed: [llength $unexpected]"
foreach line $unexpected {
    puts $file "  $line"
}
puts $file "router violations: $router_violations"
puts $file "antenna violations: $antenna_count"
close $file

if {$router_violations > 0 || $antenna_count > 0 || [llength $unexpected] > 0} {
    error "held start: $router_violations router violations, $antenna_count antenna violations,\
        [llength $unexpected] cells added, changed or moved"
}

# SPARE CELL LIST
write_spare_list $build_dir/spare_cells.txt held_start

# FINAL DATABASE
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
read_extracted_parasitics final
read_sdc $func_sdc
report_stage_timing final
set file [open $reports/held_start.rpt r]
puts [read $file]
close $file
