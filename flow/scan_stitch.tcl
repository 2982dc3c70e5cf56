source flow/common.tcl

open_stage 4_global

set block [ord::get_db_block]

# FLOPS BY CLOCK
# Each chain keeps to one clock, so no lockup latch is needed.
proc scan_flops_of {clock} {
    lmap cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
        set inst
    }
}
set ramp_flops [scan_flops_of clk_ramp]
set fabric_flops [scan_flops_of clk_fabric]
set clocked [llength [concat $ramp_flops $fabric_flops]]
set all_flops [lmap inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set inst
}]
if {$clocked != [llength $all_flops]} {
    error "[llength $all_flops] scan flops, but [llength $ramp_flops] on clk_ramp and [llength $fabric_flops] on clk_fabric"
}

# ORDER BY LOCATION
# A chain runs west along the lower half of its band and back east along the upper half,
# in columns whose direction alternates, so it starts and ends near its east-edge pins.
proc center_of {inst} {
    set box [$inst getBBox]
    list [um [$box xCenter]] [um [$box yCenter]]
}

proc serpentine {flops westward} {
    set columns {}
    foreach inst $flops {
        lassign [center_of $inst] x y
        dict lappend columns [expr {int(floor($x / $::scan_bin_width))}] [list $inst $y]
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
        set keys [lreverse $keys]
    }
    set order {}
    set upward 1
    foreach key $keys {
        set column [lsort -real -index 1 [dict get $columns $key]]
        if {!$upward} {
            set column [lreverse $column]
        }
        foreach entry $column {
            lappend order [lindex $entry 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

proc order_chains {flops count} {
    set by_y [lmap entry [lsort -real -index 1 [lmap inst $flops {list $inst [lindex [center_of $inst] 1]}]] {lindex $entry 0}]
    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set end [expr {($chain + 1) * [llength $by_y] / $count}]
        set band [lrange $by_y $start [expr {$end - 1}]]
        set half [expr {[llength $band] / 2}]
        lappend chains [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] [serpentine [lrange $band $half end] 0]]
        set start $end
    }
    return $chains
}

set chains [order_chains $ramp_flops $scan_chains_ramp]
lappend chains {*}[order_chains $fabric_flops 1]

# CHAIN ENDS
# The last flop drives scan_out with no logic between, so it must not be a synchronizer's
# first stage. A flop whose only load is the data pin of another flop may be one; the
# nearest flop before it that drives logic takes its place at the end.
proc drives_logic {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        return 1
    }
    set load [lindex $loads 0]
    expr {!([string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D")}
}

set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set tail $last
    while {$tail >= 0 && ![drives_logic [lindex $chain $tail]]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "no flop of a chain of [llength $chain] can end it"
    }
    if {$tail != $last} {
        set end [lindex $chain $tail]
        puts "scan chain end: [[lindex $chain $last] getName] drives only a flop's data pin, [$end getName] ends the chain"
        set chain [concat [lreplace $chain $tail $tail] [list $end]]
    }
    lappend ordered $chain
}

# STITCH
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# The tie that held scan_out low goes, with the buffers behind it, once nothing reads them.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set master [[$driver getMaster] getName]
        if {![regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
            return
        }
        set input "NULL"
        if {[string match sg13g2_buf_* $master]} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Each chain reaches its scan_out through an AND gate with scan_mode, so scan_out stays low
# in func, as the RTL ties it, and no functional register drives a port in that mode.
set scan_mode [[$block findBTerm scan_mode] getNet]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_beside_pin {inst bterm} {
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {[$die xMax] - [dbu 20] - [[$inst getMaster] getWidth]}]
    set x [expr {$x - $x % $::site_width}]
    $inst setLocation $x [$pin yMin]
    $inst setPlacementStatus PLACED
}

set record [open $build_dir/scan_chains.txt w]
puts $record "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out, each"
puts $record "# shifting through its SCD pin and Q; scan_out is the last Q gated by scan_mode"
set index 0
foreach chain $ordered {
    set clock [expr {$index < $scan_chains_ramp ? "clk_ramp" : "clk_fabric"}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set tie_net [$output getNet]
    $output disconnect
    remove_dead_drivers $tie_net
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    [$gate findITerm X] connect $out_net
    $output connect $out_net
    place_beside_pin $gate $output
    puts $record "chain $index $clock scan_in\[$index\] scan_out\[$index\] [llength $chain]"
    foreach inst $chain {
        puts $record "  [string map {\\ {}} [$inst getName]]"
    }
    puts "scan chain $index: $clock, [llength $chain] flops"
    incr index
}
close $record

global_connect
save_stage 5_stitch
