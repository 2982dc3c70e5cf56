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
# Each sink's arrival is the midpoint of its early and late rising arrival, derates included;
# the mean of the late arrivals alone is reported beside it.
proc rising_arrival {pin corner} {
    utl::redirectStringBegin
    report_arrival -scene $corner -digits 4 $pin
    set text [utl::redirectStringEnd]
    if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    set ::late_arrival $late
    expr {($early + $late) / 2}
}

set failures {}
set report [open $build_dir/reports/${stage}_clock_tree.rpt w]
set heading [format "%-10s %-5s %6s %8s %8s %8s %8s %8s" clock corner flops first mean last spread late]
puts $heading
puts $report $heading
set sram_lines {}
foreach clock {clk_ramp clk_fabric} {
    set sinks [all_registers -clock_pins -rise_clock $clock -edge_triggered]
    foreach corner {slow fast} {
        set flop_times {}
        set late_times {}
        set times {}
        set srams {}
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
            dict set times [get_full_name $pin] $time
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend srams [get_full_name [$pin instance]] $time
            } else {
                lappend flop_times $time
                lappend late_times $::late_arrival
            }
        }
        if {![llength $flop_times]} {
            lappend failures "$clock at $corner: no register is clocked"
            continue
        }
        set flop_times [lsort -real $flop_times]
        set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
        set first [lindex $flop_times 0]
        set last [lindex $flop_times end]
        set spread [expr {$last - $first}]
        set late_mean [expr {[tcl::mathop::+ {*}$late_times] / [llength $late_times]}]
        set line [format "%-10s %-5s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $flop_times] $first $mean $last $spread $late_mean]
        puts $line
        puts $report $line
        if {$spread > $clock_skew_limit} {
            lappend failures [format "%s at %s: register arrivals spread over %.3f ns, limit %.3f" $clock $corner $spread $clock_skew_limit]
        }
        if {$clock eq "clk_ramp" && $corner eq "slow" && $clock_ramp_mean_limit > 0 && $mean > $clock_ramp_mean_limit} {
            lappend failures [format "%s at %s: mean arrival %.3f ns, limit %.3f" $clock $corner $mean $clock_ramp_mean_limit]
        }

        # Each SRAM's clock against the mean of its own address and read-data registers.
        foreach {sram time} $srams {
            regsub {\.g_[^.]*\.u_macro$} $sram "" wrapper
            set own {}
            foreach pin [get_pins -quiet [list $wrapper.address_q*/CLK $wrapper.read_data*/CLK]] {
                lappend own [dict get $times [get_full_name $pin]]
            }
            if {[llength $own] < 8} {
                lappend failures "$sram: only [llength $own] address and read-data registers found"
                continue
            }
            set own_mean [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
            lappend sram_lines [format "%-40s %-5s %8.3f %8.3f %8.3f" $sram $corner $time $own_mean [expr {$time - $own_mean}]]
            if {$time > $own_mean - $sram_clock_routed_lead} {
                lappend failures [format "%s at %s: clock leads its registers' mean by %.3f ns, at least %.3f needed" $sram $corner [expr {$own_mean - $time}] $sram_clock_routed_lead]
            }
        }
    }
}
set heading [format "%-40s %-5s %8s %8s %8s" sram corner clock registers offset]
foreach line [concat [list "" $heading] $sram_lines] {
    puts $line
    puts $report $line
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
