source eco/common.tcl

# BASE LAYOUT
# The routed base with its extracted timing, before the change named by eco_name.
proc open_base {} {
    set ::clock_tree_built 1
    read_corner_libraries
    read_db $::env(ECO_BASE_BUILD)/final.odb
    read_sdc $::func_sdc
    set_wire_estimates
    set_corner_wire_estimates
    set ::block [ord::get_db_block]
    set ::reports $::build_dir/reports
    file mkdir $::reports

    read_extracted_parasitics ${::eco_name}_before
    read_sdc $::func_sdc
    report_stage_timing ${::eco_name}_before
    set ::cells_before [cell_states]
}

# REGISTERS
# The logic to change is found by register names, which synthesis keeps, so that it reads
# the same in both designs. Each register's output net carries its name.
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

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return $net
}

proc center {insts} {
    set xs [lmap inst $insts {[$inst getBBox] xCenter}]
    set ys [lmap inst $insts {[$inst getBBox] yCenter}]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# SPARES
# The functions that the fix needs, and the spare cells that can serve each, with the pins
# that take each input and the output. Inputs that a function leaves out stay tied low, and
# pins listed together take the same net, so an a21oi or a22oi serves as a NOR2, an a21oi,
# o21ai or a22oi as a NAND2, and an xnor2, nor2, a21oi or nand2 as an inverter.
set functions {
    flop  {{sg13g2_sdfrbpq_1 {} Q}}
    mux   {{sg13g2_mux2_1 {A0 A1 S} X}}
    xnor2 {{sg13g2_xnor2_1 {A B} Y}}
    nor2  {{sg13g2_nor2_1 {A B} Y} {sg13g2_a21oi_1 {{A1 A2} B1} Y} {sg13g2_a22oi_1 {{A1 A2} {B1 B2}} Y}}
    nand2 {{sg13g2_nand2_1 {A B} Y} {sg13g2_a21oi_1 {A1 A2} Y} {sg13g2_o21ai_1 {A1 B1} Y} {sg13g2_a22oi_1 {A1 A2} Y}}
    inv   {{sg13g2_inv_1 {A} Y} {sg13g2_xnor2_1 {A} Y} {sg13g2_nor2_1 {A} Y} {sg13g2_a21oi_1 {B1} Y} {sg13g2_nand2_1 {{A B}} Y}}
    buffer {{sg13g2_buf_2 {A} X} {sg13g2_buf_8 {A} X}}
    tie   {{sg13g2_inv_1 {} Y}}
}

# Free spares, each with its group, and the record of the groups opened and spares used.
# With reuse_groups set, a group of which an earlier change took cells counts as opened, so
# that a later change keeps to the groups already spent. The ramp-reset change ran without it
# and keeps its layout.
proc find_free_spares {{reuse_groups 0}} {
    set ::group_penalty [dbu 1000.0]
    set ::choice_penalty [dbu 30.0]
    set ::opened {}
    set ::used {}
    set ::free_spares {}
    foreach inst [$::block getInsts] {
        if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
        set taken 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set taken 1
            }
        }
        if {!$taken} {
            lappend ::free_spares [list $inst $group]
        } elseif {$reuse_groups} {
            dict set ::opened $group 1
        }
    }
}

# Each gate takes the nearest free spare that serves its function, a group that the fix has
# already opened counting as group_penalty nearer, so that the fix keeps to the groups that
# its registers open and leaves the others whole. Each later choice of a function counts as
# choice_penalty farther, so that a cell that serves several functions is kept for them.
proc take_spare {function point} {
    lassign $point px py
    set best {}
    set best_cost 1e30
    set rank 0
    foreach choice [dict get $::functions $function] {
        lassign $choice master pins output
        foreach entry $::free_spares {
            lassign $entry inst group
            if {[[$inst getMaster] getName] ne $master} continue
            set box [$inst getBBox]
            set cost [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py) + $rank * $::choice_penalty}]
            if {![dict exists $::opened $group]} {
                set cost [expr {$cost + $::group_penalty}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $inst $pins $output $group]
            }
        }
        incr rank
    }
    if {![llength $best]} {
        error "no spare left for $function"
    }
    lassign $best inst pins output group
    set index [lsearch -exact -index 0 $::free_spares $inst]
    set ::free_spares [lreplace $::free_spares $index $index]
    dict set ::opened $group 1
    dict set ::used [$inst getName] "$function [[$inst getMaster] getName]"
    return [list $inst $pins $output]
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

# A gate of the fix near a point: its inputs on the given nets, its output on a new net.
proc make_gate {function inputs name point} {
    lassign [take_spare $function $point] inst pins output
    foreach pin_set $pins net $inputs {
        foreach pin $pin_set {
            connect_pin $inst $pin $net
        }
    }
    return [new_output $inst $output ${::eco_name}_$name]
}

# CLOCK, RESET AND TIE NETS
# A new register takes a leaf net of the tree of a reference register, with a sink to spare
# under the fanout limit, whose driver lies nearest. A net belongs to the tree of the first
# net above it that no buffer drives, which is the clock port for the ungated clock and the
# reset synchronizer's output for the reset.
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

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc nearest_net {pin reference target} {
    set root [net_root [pin_net $reference $pin]]
    set box [$target getBBox]
    set best NULL
    set best_distance 1e30
    set seen {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [net_loads $net]] >= $::clock_fanout || [net_root $net] ne $root} continue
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

# A constant high near a point: a spare inverter whose input stays on its group's tie-low
# cell. Registers that lose their reset take it on their reset pins.
proc tie_high {name point} {
    lassign [take_spare tie $point] inst pins output
    set driver [net_driver [pin_net $inst A]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        error "[$inst getName] input is not tied low"
    }
    return [new_output $inst $output ${::eco_name}_$name]
}

# A new register near a point, on the clock and reset of a reference register, or with its
# reset pin tied high where the reference is left out.
proc make_register {name point clock_reference reset_reference} {
    lassign [take_spare flop $point] flop
    set net [new_output $flop Q $name]
    connect_pin $flop CLK [nearest_net CLK $clock_reference $flop]
    if {$reset_reference eq ""} {
        set box [$flop getBBox]
        connect_pin $flop RESET_B [tie_high ${name}_reset [list [$box xCenter] [$box yCenter]]]
    } else {
        connect_pin $flop RESET_B [nearest_net RESET_B $reset_reference $flop]
    }
    lappend ::new_registers $flop
    return $net
}

# FANOUT
# A net that the fix loads beyond the kit's fanout limit of 8 gets a spare buffer near its
# driver, which takes the fix's pins and the existing loads nearest to it until both nets
# keep to the limit.
proc buffer_fanout {} {
    set buffered {}
    set touched {}
    foreach name [dict keys $::used] {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
            dict set touched [$net getName] $net
        }
    }
    foreach flop $::new_registers {
        foreach pin {CLK RESET_B} {
            dict unset touched [[pin_net $flop $pin] getName]
        }
    }
    dict for {name net} $touched {
        set loads [net_loads $net]
        if {[llength $loads] <= $::clock_fanout} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
        set dbox [$driver getBBox]
        lassign [take_spare buffer [list [$dbox xCenter] [$dbox yCenter]]] buffer
        set box [$buffer getBBox]
        set ranked {}
        set own 0
        foreach iterm $loads {
            set inst [$iterm getInst]
            set distance [expr {abs([[$inst getBBox] xCenter] - [$box xCenter]) + abs([[$inst getBBox] yCenter] - [$box yCenter])}]
            if {[dict exists $::used [$inst getName]] && [$inst getName] ne [$buffer getName]} {
                set distance -1
                incr own
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                set distance 1e12
            }
            lappend ranked [list $iterm $distance]
        }
        set moving [expr {max([llength $loads] + 1 - $::clock_fanout, $own)}]
        set branch [new_output $buffer X "${name}_$::eco_name"]
        connect_pin $buffer A $net
        foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$moving - 1}]] {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $branch
        }
        lappend buffered [format "%s: %d loads, %d moved behind %s" $name [llength $loads] $moving [$buffer getName]]
        puts [lindex $buffered end]
    }
    return $buffered
}

# ROUTE THE CHANGED NETS
# Only connections change, so the wires of every net with a changed pin are taken out and
# routed again.
proc route_changes {} {
    set changes [compare_cells $::cells_before [cell_states]]
    foreach name [dict keys [dict get $changes nets]] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set drc_report $::reports/${::eco_name}_drc.rpt
    detailed_route -bottom_routing_layer [lindex $::routing_layers 0] -top_routing_layer [lindex $::routing_layers end] \
        -output_drc $drc_report -droute_end_iter 64 -verbose 1
    set markers [open $drc_report r]
    set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
    close $markers
    set antenna_count [check_antennas -report_file $::reports/${::eco_name}_antennas.rpt]
    puts "router violations: $router_violations, antenna violations: $antenna_count"
    return [list $router_violations $antenna_count]
}

# REPORT
proc report_spares_used {file} {
    set groups {}
    foreach name [dict keys $::used] {
        regexp {^spare_(\d+)_} $name -> group
        dict set groups $group 1
    }
    puts $file "spares used: [dict size $::used], from [dict size $groups] groups"
    foreach name [lsort [dict keys $::used]] {
        set inst [$::block findInst $name]
        set box [$inst getBBox]
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            [$iterm getNet] getName
        }]
        puts $file [format "  %-14s %-24s (%7.1f, %7.1f) um, drives %s" $name [dict get $::used $name] \
            [um [$box xMin]] [um [$box yMin]] [join $outputs]]
    }
}

# Cells added, resized, moved or removed, which a metal-only change must not have.
proc unexpected_changes {changes} {
    set unexpected {}
    foreach kind {added resized moved removed} {
        dict for {name master} [dict get $changes $kind] {
            lappend unexpected "$kind $name"
        }
    }
    return $unexpected
}

proc report_layout {file changes buffered router_violations antenna_count unexpected} {
    puts $file "nets buffered for fanout: [llength $buffered]"
    foreach line $buffered {
        puts $file "  $line"
    }
    lassign [coverage_shortfall] short_count short_farthest free_groups
    puts $file [format "whole free groups: %d; points beyond %.0f um of every one: %d, farthest %.1f um" \
        $free_groups $::spare_reach $short_count $short_farthest]
    puts $file "nets with changed pins, rerouted: [dict size [dict get $changes nets]]"
    puts $file "cells added, resized, moved or removed: [llength $unexpected]"
    foreach line $unexpected {
        puts $file "  $line"
    }
    puts $file "router violations: $router_violations"
    puts $file "antenna violations: $antenna_count"
}

# FINAL DATABASE
# Saved only without router or antenna violations and with every cell where it was.
proc save_change {router_violations antenna_count unexpected} {
    if {$router_violations > 0 || $antenna_count > 0 || [llength $unexpected] > 0} {
        error "$::eco_name: $router_violations router violations, $antenna_count antenna violations,\
            [llength $unexpected] cells added, changed or moved"
    }
    write_spare_list $::build_dir/spare_cells.txt $::eco_name
    save_stage final
    write_verilog -remove_cells $::fill_cells $::build_dir/final.v
    read_extracted_parasitics final
    read_sdc $::func_sdc
    report_stage_timing final
    set file [open $::reports/$::eco_name.rpt r]
    puts [read $file]
    close $file
}
