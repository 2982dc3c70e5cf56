# CLK_RAMP DISTRIBUTION

proc clock_buffer {master name x y} {
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
    $inst setLocation [dbu [expr {$x - [um [$cell getWidth]] / 2}]] [dbu [expr {$y - [um [$cell getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    lappend ::clock_cells $name
    return $inst
}

proc clock_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm X] connect $net
    return $net
}

proc move_loads {loads net} {
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc centroid {loads} {
    set count [llength $loads]
    list [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 2}]] / $count}]
}

# Loads {pin x y} are cut in halves across their longer side until no group holds more
# than size, so that groups are compact and of nearly equal count.
proc split_loads {loads size} {
    set count [llength $loads]
    if {$count <= $size} {
        return [list $loads]
    }
    set groups [expr {($count + $size - 1) / $size}]
    set first_count [expr {int(round(double($count) * (($groups + 1) / 2) / $groups))}]
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    concat [split_loads [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
        [split_loads [lrange $sorted $first_count end] $size]
}

# Leaves of up to eight registers, and branches of up to eight leaves where one driver can't
# take them all. Returns the loads of the drivers above, at most max_loads of them.
proc build_leaves {label registers leaf_buffer branch_buffer {max_loads 8}} {
    set leaves {}
    set index 0
    foreach group [split_loads $registers $::clock_fanout] {
        lassign [centroid $group] x y
        set leaf [clock_buffer $leaf_buffer clock_leaf_${label}_$index $x $y]
        move_loads $group [clock_net clock_leaf_net_${label}_$index $leaf]
        lappend leaves [list [$leaf findITerm A] $x $y]
        incr index
    }
    if {[llength $leaves] <= $::clock_fanout} {
        return $leaves
    }
    set branches {}
    set index 0
    foreach group [split_loads $leaves $::clock_fanout] {
        lassign [centroid $group] x y
        set branch [clock_buffer $branch_buffer clock_branch_${label}_$index $x $y]
        move_loads $group [clock_net clock_branch_net_${label}_$index $branch]
        lappend branches [list [$branch findITerm A] $x $y]
        incr index
    }
    if {[llength $branches] > $max_loads} {
        error "$label: [llength $registers] registers need more than two levels below [expr {$max_loads / $::clock_fanout}] drivers"
    }
    return $branches
}

# The pads set an SRAM's clock to within half a pad of its lead, and the size of its clock
# buffer then sets it finer: the size whose lead comes nearest sram_clock_lead without
# falling below sram_clock_least_lead is kept.
proc trim_sram_clocks {{parasitics -placement} {lead_target ""}} {
    if {$lead_target eq ""} {
        set lead_target $::sram_clock_lead
    }
    # On global-route wires each size is routed before it is timed, since a changed cell
    # leaves its nets off their old routes.
    set least_lead $::sram_clock_least_lead
    if {$parasitics eq "-global_routing"} {
        set least_lead [expr {$lead_target - $::clock_pad_delay / 2}]
    }
    set lines {}
    dict for {name entry} [sram_ends] {
        lassign $entry input clock_pin registers
        unset_dont_touch [get_cells $name]
        set best ""
        set tried {}
        foreach master $::clock_sram_trim_buffers {
            replace_cell [get_cells $name] [get_lib_cells $master]
            if {$parasitics eq "-global_routing"} {
                detailed_placement
                global_route -congestion_iterations 100
            }
            estimate_parasitics $parasitics
            set lead [expr {[mean_arrival $registers] - [mean_arrival [list $clock_pin]]}]
            set error [expr {abs($lead - $lead_target)}]
            lappend tried [format "%s %.3f" [string map {sg13g2_ ""} $master] $lead]
            if {$lead >= $least_lead && ($best eq "" || $error < $best_error)} {
                set best $master
                set best_error $error
                set best_lead $lead
            }
        }
        if {$best eq ""} {
            error "$name: no buffer size gives the SRAM clock a lead of $least_lead ns"
        }
        replace_cell [get_cells $name] [get_lib_cells $best]
        set_dont_touch [get_cells $name]
        lappend lines [format "%s: %s, lead %.3f ns (%s)" $name $best $best_lead [join $tried ", "]]
        puts [lindex $lines end]
    }
    detailed_placement
    return $lines
}

proc label_of {name} {
    string trim [regsub -all {[^A-Za-z0-9]+} $name _] _
}

proc region_of {x y} {
    list [expr {max(0, min($::clock_tap_columns - 1, int(($x - $::region_x0) / $::region_width)))}] \
        [expr {max(0, min($::clock_tap_rows - 1, int(($y - $::region_y0) / $::region_height)))}]
}

# CLK_RAMP BALANCE
# The distribution's ends are its taps, the clock gates and the SRAM clock buffers. An end
# is delayed by pad buffers ahead of its input until the mean arrival of its registers at
# the slow corner comes within half a pad of the latest end's in the first round. Later
# rounds keep that target, so that an end padded past it is not chased. An SRAM's clock is
# set to lead the mean of its own address and read-data registers by sram_clock_lead.
proc registers_below {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_buf_\d+$} $master]} {
            set registers [concat $registers [registers_below [[$inst findITerm X] getNet]]]
        } elseif {[string match sg13g2_slgcp* $master]} {
            set registers [concat $registers [registers_below [[$inst findITerm GCLK] getNet]]]
        } else {
            lappend registers $iterm
        }
    }
    return $registers
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Returns {end {input registers}}, with a sample of up to 24 registers for each end.
proc clock_ends {} {
    set ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clock_tap_* $name]} {
            set input A
            set output [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]] \
                && [[ord::get_db_block] findInst clock_gate_root_[label_of [string map {.u_cell ""} $name]]] ne "NULL"} {
            set input CLK
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        set registers [registers_below $output]
        set step [expr {max(1, [llength $registers] / 24)}]
        set sample {}
        for {set index 0} {$index < [llength $registers]} {incr index $step} {
            lappend sample [sta_pin [lindex $registers $index]]
        }
        dict set ends $name [list $input $sample]
    }
    return $ends
}

proc sram_ends {} {
    set ends {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_sram_* [$inst getName]]} continue
        set clock_pin [lindex [registers_below [[$inst findITerm X] getNet]] 0]
        regsub {\.g_[^.]*\.u_macro$} [[$clock_pin getInst] getName] "" wrapper
        set registers [get_pins -quiet [list $wrapper.address_q*/CLK $wrapper.read_data*/CLK]]
        if {[llength $registers] < 8} {
            error "$wrapper: only [llength $registers] address and read-data registers found"
        }
        dict set ends [$inst getName] [list A [sta_pin $clock_pin] $registers]
    }
    return $ends
}

proc mean_arrival {pins} {
    set times {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || $time <= 0.0} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend times $time
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The clock cells are held against repairs, so the end is freed while its pads go in.
proc pad_end {name input count label} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    unset_dont_touch [get_cells $name]
    for {set index 0} {$index < $count} {incr index} {
        set pad [insert_buffer -buffer_cell $::clock_pad_buffer -load_pins [get_pins $name/$input] \
            -buffer_name clock_pad_${label}_$index -net_name clock_pad_net_${label}_$index \
            -location [list [um [$box xMin]] [um [$box yMin]]]]
        set_dont_touch $pad
    }
    set_dont_touch [get_cells $name]
}

# rounding 0.0 pads only whole steps short of the latest end, 0.5 to the nearest.
proc balance_clock_ends {stage rounds parasitics} {
    set ends [clock_ends]
    set srams [sram_ends]
    set lines {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $parasitics
        set arrivals {}
        dict for {name entry} $ends {
            dict set arrivals $name [mean_arrival [lindex $entry 1]]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        if {$round == 1} {
            set target $latest
        }
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set leads {}
        dict for {name entry} $srams {
            lassign $entry input clock_pin registers
            dict set leads $name [expr {[mean_arrival $registers] - [mean_arrival [list $clock_pin]]}]
        }
        set latest_end [lindex [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0]
        set line [format "%s round %d: ends %.3f to %.3f ns (%s), SRAM leads %.3f to %.3f ns" $stage $round $earliest $latest $latest_end \
            [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
        if {$round == $rounds} {
            lappend lines $line
            puts $line
            break
        }
        if {$round == 1} {
            foreach {name arrival} [lsort -stride 2 -index 1 -real -decreasing $arrivals] {
                lappend lines [format "  end %-56s %.3f ns" $name $arrival]
            }
        }
        set rounding [expr {$round == 1 ? 0.0 : 0.5}]
        set pads 0
        dict for {name arrival} $arrivals {
            set count [expr {int(($target - $arrival) / $::clock_pad_delay + $rounding)}]
            if {$count > 0} {
                pad_end $name [lindex [dict get $ends $name] 0] $count [label_of $name]_${stage}_$round
                incr pads $count
            }
        }
        dict for {name lead} $leads {
            set count [expr {int(($lead - $::sram_clock_lead) / $::clock_pad_delay + $rounding)}]
            if {$count > 0} {
                pad_end $name A $count [label_of $name]_${stage}_$round
                incr pads $count
            }
        }
        lappend lines "$line, $pads pad buffers"
        puts [lindex $lines end]
        detailed_placement
        if {$pads == 0} {
            break
        }
    }
    return $lines
}

# ROUTE BALANCE
# A tap leaf whose registers span more than clock_leaf_upsize_span takes sg13g2_buf_8, since
# its own wire made it the slowest stage of its tap. A gated tree's leaves are already that
# size.
proc upsize_wide_leaves {} {
    set lines {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clock_leaf_tap_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $::clock_leaf_buffer} continue
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set box [[$iterm getInst] getBBox]
            lappend xs [um [$box xCenter]]
            lappend ys [um [$box yCenter]]
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $::clock_leaf_upsize_span} continue
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] [get_lib_cells sg13g2_buf_8]
        $inst setDoNotTouch 1
        incr count
    }
    lappend lines "leaves enlarged to sg13g2_buf_8: $count"
    puts [lindex $lines end]
    return $lines
}

# Placement wires read a pad faster than extraction does, the first pad ahead of an end most,
# so ends with several pads came out late on the routed layout while those without pads set
# the target. On global-route wires each end is set again to within half a pad of the
# target: pads are added, or taken out from the end outwards. The SRAM clocks are set
# against their registers in the same way. Each round is routed again in whole before the
# next one reads the arrivals, since an incremental route left the moved pads' nets on their
# old routes.
proc end_pads {name input} {
    set pads {}
    set iterm [[[ord::get_db_block] findInst $name] findITerm $input]
    while 1 {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
        lappend pads $driver
        set iterm [$driver findITerm A]
    }
    return $pads
}

proc unpad_end {pad} {
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm X] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        set load [$iterm getInst]
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $held
    }
    $pad setDoNotTouch 0
    $output_net setDoNotTouch 0
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
}

proc route_balance_clock_ends {stage rounds} {
    set ends [clock_ends]
    set srams [sram_ends]
    set lines {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -global_routing
        set arrivals {}
        set pad_counts {}
        dict for {name entry} $ends {
            dict set arrivals $name [mean_arrival [lindex $entry 1]]
            dict set pad_counts $name [llength [end_pads $name [lindex $entry 0]]]
        }
        if {$round == 1} {
            set unpadded {}
            dict for {name count} $pad_counts {
                if {$count == 0} {
                    lappend unpadded [dict get $arrivals $name]
                }
            }
            set target [tcl::mathfunc::min $::clock_route_target {*}[lrange [lsort -real -decreasing $unpadded] 0 0]]
            set ::route_balance_target $target
        }
        set leads {}
        dict for {name entry} $srams {
            lassign $entry input clock_pin registers
            dict set leads $name [expr {[mean_arrival $registers] - [mean_arrival [list $clock_pin]]}]
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set line [format "%s round %d: target %.3f ns, ends %.3f to %.3f ns (mean %.3f), SRAM leads %.3f to %.3f ns" $stage $round $target \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean \
            [tcl::mathfunc::min {*}[dict values $leads]] [tcl::mathfunc::max {*}[dict values $leads]]]
        if {$round == $rounds} {
            lappend lines $line
            puts $line
            break
        }
        set added 0
        set removed 0
        set changes {}
        dict for {name arrival} $arrivals {
            dict set changes $name [list [lindex [dict get $ends $name] 0] [expr {int(round(($target - $arrival) / $::clock_pad_delay))}]]
        }
        # Pads leave an SRAM at least its lead, and the size of its clock buffer then sets
        # it towards the target.
        dict for {name lead} $leads {
            dict set changes $name [list A [expr {int(floor(($lead - $::clock_route_sram_lead) / $::clock_pad_delay))}]]
        }
        dict for {name change} $changes {
            lassign $change input count
            if {$count > 0} {
                pad_end $name $input $count [label_of $name]_${stage}_$round
                incr added $count
            } elseif {$count < 0} {
                # Pads go from the driver's side, and the one next to the end stays: without
                # it the end sees its driver's sharp edge and comes out about twice a pad
                # earlier, and it may be one that the trim below enlarged.
                set pads [lreverse [lrange [end_pads $name $input] 1 end]]
                foreach pad [lrange $pads 0 [expr {-$count - 1}]] {
                    unpad_end $pad
                    incr removed
                }
            }
        }
        lappend lines "$line, $added pads added, $removed taken out"
        puts [lindex $lines end]
        detailed_placement
        global_route -congestion_iterations 100
        if {$added == 0 && $removed == 0} {
            break
        }
    }
    return $lines
}

# An end still later than the target by half a pad has the pad beside it enlarged, to the
# size that brings it nearest the target: a larger pad is faster and gives the end a sharper
# edge. Every end is then listed with its pads and arrival.
proc trim_clock_ends {stage} {
    set ends [clock_ends]
    set target $::route_balance_target
    set lines {}
    estimate_parasitics -global_routing
    dict for {name entry} $ends {
        lassign $entry input registers
        set arrival [mean_arrival $registers]
        set pads [end_pads $name $input]
        if {![llength $pads] || $arrival <= $target + $::clock_pad_delay / 2} continue
        set pad [lindex $pads 0]
        set pad_name [$pad getName]
        set best [[$pad getMaster] getName]
        set best_error [expr {abs($arrival - $target)}]
        set first $arrival
        foreach master $::clock_pad_trim_buffers {
            $pad setDoNotTouch 0
            replace_cell [get_cells $pad_name] [get_lib_cells $master]
            estimate_parasitics -global_routing
            set arrival [mean_arrival $registers]
            if {abs($arrival - $target) < $best_error} {
                set best $master
                set best_error [expr {abs($arrival - $target)}]
            }
        }
        replace_cell [get_cells $pad_name] [get_lib_cells $best]
        $pad setDoNotTouch 1
        lappend lines [format "%s: pad %s %s, %.3f ns before" $name $pad_name $best $first]
        puts [lindex $lines end]
    }
    detailed_placement
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    set arrivals {}
    dict for {name entry} $ends {
        lassign $entry input registers
        lappend arrivals [list $name [llength [end_pads $name $input]] [mean_arrival $registers]]
    }
    set values [lmap item $arrivals {lindex $item 2}]
    lappend lines [format "%s trimmed: target %.3f ns, ends %.3f to %.3f ns (mean %.3f)" $stage $target \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    puts [lindex $lines end]
    foreach item [lsort -real -decreasing -index 2 $arrivals] {
        lappend lines [format "  end %-56s %d pads %.3f ns" {*}$item]
        puts [lindex $lines end]
    }
    return $lines
}
