source flow/common.tcl

set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "6_place"}]
if {$stage ne "6_place"} {
    set ::clock_tree_built 1
}
open_stage $stage

lassign [moment_region] x0 y0 x1 y1 count

# GLOBAL ROUTE
# The router's gcell grid holds each layer's tracks and their use, blockages included. A
# first route that leaves every net out gives the blockages alone, and the full route then
# gives the wires' demand on top. Neither route is saved.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc gcells_within {lines low high} {
    set found {}
    for {set index 0} {$index < [llength $lines] - 1} {incr index} {
        set center [um [expr {([lindex $lines $index] + [lindex $lines [expr {$index + 1}]]) / 2}]]
        if {$center >= $low && $center <= $high} {
            lappend found $index
        }
    }
    return $found
}
proc region_use {} {
    set grid [[ord::get_db_block] getGCellGrid]
    set columns [gcells_within [$grid getGridX] $::x0 $::x1]
    set rows [gcells_within [$grid getGridY] $::y0 $::y1]
    set use {}
    foreach name $::routing_layers {
        set layer [[[ord::get_db] getTech] findLayer $name]
        foreach i $columns {
            foreach j $rows {
                dict set use $name,$i,$j [list [$grid getCapacity $layer $i $j] [$grid getUsage $layer $i $j]]
            }
        }
    }
    list $columns $rows $use
}
global_route -allow_congestion -skip_large_fanout_nets 0
lassign [region_use] columns rows blocked
global_route -allow_congestion -skip_large_fanout_nets 1000000
lassign [region_use] columns rows routed

set report [open $build_dir/reports/${stage}_congestion.rpt w]
set heading [format "moment network region (%.1f %.1f) (%.1f %.1f) um, %d cells, %d x %d gcells" \
    $x0 $y0 $x1 $y1 $count [llength $columns] [llength $rows]]
puts $heading
puts $report $heading
set line [format "%-8s %10s %10s %8s %10s %9s" layer capacity demand use fullest overflow]
puts $line
puts $report $line
set over_limit {}
set tech [[ord::get_db] getTech]
foreach name $routing_layers {
    set capacity 0.0
    set demand 0.0
    set fullest 0.0
    set overflow 0.0
    foreach i $columns {
        foreach j $rows {
            lassign [dict get $routed $name,$i,$j] tracks used
            set cell_capacity [expr {max(0.0, $tracks - [lindex [dict get $blocked $name,$i,$j] 1])}]
            set cell_demand [expr {max(0.0, $used - [lindex [dict get $blocked $name,$i,$j] 1])}]
            set capacity [expr {$capacity + $cell_capacity}]
            set demand [expr {$demand + $cell_demand}]
            if {$cell_capacity > 0} {
                set fullest [expr {max($fullest, $cell_demand / $cell_capacity)}]
            }
            if {$cell_demand > $cell_capacity} {
                set overflow [expr {$overflow + $cell_demand - $cell_capacity}]
            }
        }
    }
    set use [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0.0}]
    set line [format "%-8s %10.0f %10.0f %7.1f%% %9.1f%% %9.0f" $name $capacity $demand $use [expr {100 * $fullest}] $overflow]
    puts $line
    puts $report $line
    if {$use > 85.0 || $overflow > 0} {
        lappend over_limit $name
    }
}
close $report

if {[llength $over_limit]} {
    error "global-route use over the moment network above 85% or overflowing on $over_limit"
}
