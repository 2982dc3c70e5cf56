source flow/common.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set ::clock_tree_built 1
open_stage $stage {slow fast}
set_propagated_clock [all_clocks]

# PARASITICS
# The final stage has its extracted parasitics per corner, earlier stages the estimates.
if {[file exists $build_dir/${stage}_slow.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build_dir/${stage}_$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# ARRIVALS
# Each sink's arrival is the midpoint of its early and late rising arrival, derates included.
proc rising_arrival {pin corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

set failures {}
set report [open $build_dir/reports/${stage}_clock_tree.rpt w]
set heading [format "%-10s %-5s %6s %6s %8s %8s %8s %8s %10s" clock corner flops srams first mean last spread "sram offset"]
puts $heading
puts $report $heading
foreach clock {clk_ramp clk_fabric} {
    set sinks [all_registers -clock_pins -rise_clock $clock -edge_triggered]
    foreach corner {slow fast} {
        set flop_times {}
        set sram_times {}
        foreach pin $sinks {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {[llength [$net getBTerms]]} {
                lappend failures "$clock: [get_full_name $pin] hangs on the clock port's net, with no tree"
                continue
            }
            set time [rising_arrival $pin $corner]
            if {$time eq "" || $time <= 0.0} {
                lappend failures "$clock at $corner: [get_full_name $pin] has no arrival through a clock tree"
                continue
            }
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend sram_times [list [get_full_name $pin] $time]
            } else {
                lappend flop_times $time
            }
        }
        if {![llength $flop_times]} {
            lappend failures "$clock at $corner: no register is clocked"
            continue
        }
        set flop_times [lsort -real $flop_times]
        set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        set all_times [concat $flop_times [lmap entry $sram_times {lindex $entry 1}]]
        set first [tcl::mathfunc::min {*}$all_times]
        set last [tcl::mathfunc::max {*}$all_times]
        set spread [expr {$last - $first}]
        set offset 0.0
        foreach entry $sram_times {
            lassign $entry name time
            if {abs($time - $mean) > abs($offset)} {
                set offset [expr {$time - $mean}]
            }
        }
        set line [format "%-10s %-5s %6d %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock $corner \
            [llength $flop_times] [llength $sram_times] $first $mean $last $spread $offset]
        puts $line
        puts $report $line
        if {$spread > $clock_skew_limit} {
            lappend failures [format "%s at %s: register arrivals spread over %.3f ns, limit %.3f" $clock $corner $spread $clock_skew_limit]
        }
    }
}
foreach failure $failures {
    puts $report "FAIL: $failure"
}
close $report

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL: $failure"
    }
    error "clock trees of $stage fail [llength $failures] checks"
}
puts "PASS: clock trees of $stage"
