source eco/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE_BUILD)/final.odb
read_sdc $func_sdc
set_wire_estimates
set_corner_wire_estimates
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports
file mkdir $reports

# BASE TIMING
read_extracted_parasitics spares_before
read_sdc $func_sdc
report_stage_timing spares_before
set cells_before [cell_states]

# AREAS WITHOUT SPARES
set excluded [excluded_areas]

# FREE RUNS
# Spares take the place of plain fill. Abutting fill cells of one row form a run, cut where
# it enters a halo or a blockage.
set row_orient {}
set row_height 0
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
    set row_height [[$row getSite] getHeight]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_x0 [lindex [[lindex [$block getRows] 0] getOrigin] 0]

proc free_parts {x0 x1 y} {
    set parts [list [list $x0 $x1]]
    set y1 [expr {$y + $::row_height}]
    foreach box $::excluded {
        lassign $box bx0 by0 bx1 by1
        if {$y >= $by1 || $y1 <= $by0} continue
        set kept {}
        foreach part $parts {
            lassign $part a b
            if {$b <= $bx0 || $a >= $bx1} {
                lappend kept $part
                continue
            }
            if {$a < $bx0} {
                lappend kept [list $a $bx0]
            }
            if {$b > $bx1} {
                lappend kept [list $bx1 $b]
            }
        }
        set parts $kept
    }
    return $parts
}

set fill_by_row {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
    lassign [$inst getLocation] x y
    dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
set runs {}
set fill_names {}
dict for {y cells} $fill_by_row {
    set row_runs {}
    set start -1
    set end -1
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x0 x1 name
        dict set fill_names $y $x0 $name
        if {$x0 == $end} {
            set end $x1
            continue
        }
        if {$start >= 0} {
            lappend row_runs {*}[free_parts $start $end $y]
        }
        set start $x0
        set end $x1
    }
    if {$start >= 0} {
        lappend row_runs {*}[free_parts $start $end $y]
    }
    dict set runs $y $row_runs
}
set free_rows [lsort -integer [dict keys $runs]]
puts "fill runs in [llength $free_rows] rows"

# The place nearest to a point where a cell of this width fits, within a window, as
# {row run-index x distance}, or an empty list.
proc nearest_place {px py width window} {
    set best {}
    set best_distance 1e30
    foreach y $::free_rows {
        set dy [expr {abs($y + $::row_height / 2 - $py)}]
        if {$dy > $window} continue
        set index 0
        foreach run [dict get $::runs $y] {
            lassign $run x0 x1
            if {$x1 - $x0 >= $width && $x1 > $px - $window && $x0 < $px + $window} {
                set x [expr {$px - $width / 2}]
                set x [expr {$::row_x0 + round(double($x - $::row_x0) / $::site_width) * $::site_width}]
                set x [expr {max($x0, min($x, $x1 - $width))}]
                set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $y $index $x $distance]
                }
            }
            incr index
        }
    }
    return $best
}

proc take_place {y index x width} {
    set row_runs [dict get $::runs $y]
    lassign [lindex $row_runs $index] x0 x1
    set parts {}
    if {$x > $x0} {
        lappend parts [list $x0 $x]
    }
    if {$x + $width < $x1} {
        lappend parts [list [expr {$x + $width}] $x1]
    }
    dict set ::runs $y [lreplace $row_runs $index $index {*}$parts]
}

# GROUPS
# A group's cells are placed largest first, the flip-flop at the free place nearest the
# group's point and the others nearest the flip-flop, with the tie cells. Every input of a
# spare is tied low through a tie cell, the flip-flop's clock and reset too, so that no spare
# switches and the flip-flop stays out of the clock trees. Outputs stay open. A group is
# planned on the free runs first and made only if it is kept.
set group_boxes {}
set placed {}
set spare_count 0
set tie_count 0
set unreachable {}

proc plan_cell {master px py} {
    set width [$master getWidth]
    set window [dbu $::spare_window]
    set place {}
    while {$place eq ""} {
        set place [nearest_place $px $py $width $window]
        set window [expr {$window * 2}]
        if {$window > [dbu 2000]} {
            error "no room for [$master getName] near ([um $px], [um $py])"
        }
    }
    lassign $place y index x
    take_place $y $index $x $width
    return [list $master $x $y [expr {$x + $width}]]
}

proc plan_group {px py} {
    set masters [lmap name $::spare_group {$::db findMaster $name}]
    set order [lsort -integer -decreasing -index 1 [lmap master $masters {list $master [$master getWidth]}]]
    set cells {}
    set inputs 0
    foreach entry $order {
        set master [lindex $entry 0]
        set cell [plan_cell $master $px $py]
        if {![llength $cells]} {
            lassign $cell - x0 y x1
            set px [expr {($x0 + $x1) / 2}]
            set py [expr {$y + $::row_height / 2}]
        }
        lappend cells $cell
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set tie_master [$::db findMaster $::spare_tie_cell]
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        lappend cells [plan_cell $tie_master $px $py]
    }
    set xs {}
    set ys {}
    foreach cell $cells {
        lassign $cell - x0 y x1
        lappend xs $x0 $x1
        lappend ys $y [expr {$y + $::row_height}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list $cells [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]]
}

proc make_group {number cells box} {
    set inputs {}
    set ties {}
    set index 0
    foreach cell $cells {
        lassign $cell master x y x1
        if {[$master getName] eq $::spare_tie_cell} {
            set name [format "spare_%02d_tie%d" $number [llength $ties]]
        } else {
            set name [format "spare_%02d_%02d" $number $index]
            incr index
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient [dict get $::row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend ::placed [list $x $y $x1]
        if {[$master getName] eq $::spare_tie_cell} {
            lappend ties $inst
            incr ::tie_count
            continue
        }
        incr ::spare_count
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }
    set first 0
    foreach tie $ties {
        set net [odb::dbNet_create $::block "[$tie getName]_net"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr first $::spare_tie_fanout
    }
    lappend ::group_boxes [list $number {*}$box]
    update_nearest [list $number {*}$box]
}

# COVERAGE
# The farthest point of the core outside the halos and blockages from any whole group. A
# point is covered by a group if every corner of the group's box lies within reach.
set core [$block getCoreArea]
set coverage_points [coverage_points]

# Each point's distance to its nearest whole group, kept up to date as groups are made.
set nearest {}
foreach point $coverage_points {
    dict set nearest $point 1e30
}

proc update_nearest {box} {
    dict for {point distance} $::nearest {
        set reach [group_reach {*}$point $box]
        if {$reach < $distance} {
            dict set ::nearest $point $reach
        }
    }
}

proc worst_point {} {
    set worst {}
    set worst_distance -1
    dict for {point distance} $::nearest {
        if {$distance > $worst_distance && ![dict exists $::unreachable $point]} {
            set worst_distance $distance
            set worst $point
        }
    }
    return [list {*}$worst $worst_distance]
}

# A point of the grid in a halo or a blockage moves to the nearest point outside, if one
# lies within the limit, so that the groups also reach the cells along the macros.
proc nearest_coverage_point {x y limit} {
    if {![overlaps_excluded $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
        return [list $x $y]
    }
    set best {}
    set best_distance $limit
    foreach point $::coverage_points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

# STAGGERED GRID
set number 0
set grid_x [dbu $spare_grid_x]
set grid_y [dbu $spare_grid_y]
set line 0
for {set y [expr {[$core yMin] + $grid_y / 3}]} {$y < [$core yMax]} {incr y $grid_y} {
    set shift [expr {($line % 2) * $grid_x / 2}]
    for {set x [expr {[$core xMin] + $grid_x / 4 + $shift}]} {$x < [$core xMax]} {incr x $grid_x} {
        set point [nearest_coverage_point $x $y [expr {$grid_y / 2}]]
        if {$point ne ""} {
            make_group $number {*}[plan_group {*}$point]
            incr number
        }
    }
    incr line
}
set grid_groups $number

# Groups where a point is still out of reach. A point that no group placed for it can
# reach, because the free runs around it are too short, is recorded and left out.
set reach [dbu $spare_reach]
lassign [worst_point] wx wy worst
while {$worst > $reach} {
    set saved_runs $runs
    lassign [plan_group $wx $wy] cells box
    if {[group_reach $wx $wy [list - {*}$box]] <= $reach} {
        puts [format "point (%.1f, %.1f) is %.1f um from a whole group: group %d added" [um $wx] [um $wy] [um $worst] $number]
        make_group $number $cells $box
        incr number
    } else {
        set runs $saved_runs
        dict set unreachable [list $wx $wy] $worst
    }
    lassign [worst_point] wx wy worst
}
set farthest_unreachable 0.0
dict for {point distance} $unreachable {
    set farthest_unreachable [expr {max($farthest_unreachable, $distance)}]
}
puts [format "spare groups: %d on the grid, %d added; %d of %d points out of reach, up to %.1f um" \
    $grid_groups [expr {$number - $grid_groups}] [dict size $unreachable] [llength $coverage_points] [um $farthest_unreachable]]
set file [open $reports/spares_unreachable.txt w]
dict for {point distance} $unreachable {
    lassign $point x y
    puts $file [format "%8.1f %8.1f %6.1f" [um $x] [um $y] [um $distance]]
}
close $file

# FILL UNDER THE SPARES
set removed_fill 0
foreach cell $placed {
    lassign $cell x0 y x1
    dict for {x name} [dict get $fill_names $y] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set end [expr {$x + [[$inst getMaster] getWidth]}]
        if {$x < $x1 && $end > $x0} {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
    }
}
filler_placement -prefix SPARE_FILL_ $fill_cells
global_connect
check_placement -verbose

# ROUTE THE TIES
# Only the tie nets are new. Every other cell stays where it was, so the router touches the
# wires next to the groups alone.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_tie*_net [$net getName]]} {
        lappend tie_nets $net
    }
}
global_route -start_incremental
global_route -end_incremental
set drc_report $reports/spares_drc.rpt
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [open $drc_report r]
set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
set antenna_count [check_antennas -report_file $reports/spares_antennas.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_count"

# CHANGES
# No cell of the base may move, change or go, fill under the spares aside.
set changes [compare_cells $cells_before [cell_states]]
set unexpected {}
foreach kind {resized moved removed} {
    dict for {name master} [dict get $changes $kind] {
        if {$kind eq "removed" && [string match FILLER_* $name]} continue
        lappend unexpected "$kind $name"
    }
}
set spare_area 0.0
set tie_area 0.0
set spare_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match *_tie* $name]} {
        set tie_area [expr {$tie_area + $area}]
    } else {
        set spare_area [expr {$spare_area + $area}]
        dict incr spare_masters [$master getName]
    }
}

set file [open $reports/spares.rpt w]
puts $file [format "spare groups: %d (%d on a %.0f x %.0f um staggered grid, %d added for reach)" \
    $number $grid_groups $spare_grid_x $spare_grid_y [expr {$number - $grid_groups}]]
puts $file [format "spare cells: %d, %.1f um2; tie cells: %d, %.1f um2" $spare_count $spare_area $tie_count $tie_area]
dict for {master count} $spare_masters {
    puts $file "  $master $count"
}
puts $file [format "coverage points: %d, %.0f um apart; farthest covered point %.1f um from a whole group (reach %.1f um)" \
    [llength $coverage_points] $spare_coverage_step [um $worst] $spare_reach]
puts $file [format "points that no group can reach: %d, farthest %.1f um (listed in spares_unreachable.txt)" \
    [dict size $unreachable] [um $farthest_unreachable]]
puts $file "fill cells removed under the spares: $removed_fill"
puts $file "tie nets routed: [llength $tie_nets]"
puts $file "nets rerouted: [dict size [dict get $changes nets]]"
puts $file "base cells moved, resized or removed: [llength $unexpected]"
foreach line $unexpected {
    puts $file "  $line"
}
puts $file "router violations: $router_violations"
puts $file "antenna violations: $antenna_count"
close $file

if {$router_violations > 0 || $antenna_count > 0 || [llength $unexpected] > 0 || [um $farthest_unreachable] > $spare_reach_limit} {
    error "spares: $router_violations router violations, $antenna_count antenna violations,\
        [llength $unexpected] base cells changed, a point [um $farthest_unreachable] um from a whole group"
}

# SPARE CELL LIST
write_spare_list $build_dir/spare_cells.txt spares

# FINAL DATABASE
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
read_extracted_parasitics final
read_sdc $func_sdc
report_stage_timing final
set file [open $reports/spares.rpt r]
puts [read $file]
close $file
