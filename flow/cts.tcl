source flow/common.tcl

open_stage 6_place {slow fast}

# SRAM TIE-OFFS
# Repairs buffered the tie cells' nets across the die like switching nets, and the SRAMs'
# test and mask inputs at the far ends of those trees missed their slew limits. Each
# constant SRAM input takes a tie cell of its own, placed towards its pin, and the buffers
# left without a load go.
proc constant_value {net} {
    set inverted 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tiehi"} {
            return [expr {!$inverted}]
        } elseif {$master eq "sg13g2_tielo"} {
            return $inverted
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            set inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc remove_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} [[$driver getMaster] getName]]} {
            return
        }
        set input "NULL"
        if {[$driver findITerm A] ne "NULL"} {
            set input [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set block [ord::get_db_block]
set tie_masters [list 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins {1 L_HI 0 L_LO}
set old_nets {}
set tie_count 0
foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set value [constant_value [$iterm getNet]]
        if {$value eq ""} continue
        dict set old_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        # The cell and its net take different names, because a netlist that declares both
        # under one name can't be read back.
        incr tie_count
        set tie [odb::dbInst_create $block [dict get $tie_masters $value] "sram_tie_$tie_count"]
        set net [odb::dbNet_create $block "sram_tie_net_$tie_count"]
        [$tie findITerm [dict get $tie_pins $value]] connect $net
        $iterm connect $net
        set pin [$iterm getBBox]
        $tie setLocation [$pin xMin] [$pin yMin]
        $tie setPlacementStatus PLACED
    }
}
foreach name [dict keys $old_nets] {
    remove_unloaded [$block findNet $name]
}
puts "SRAM tie-offs: $tie_count tie cells on [dict size $old_nets] former constant nets"

# PORT BUFFERS
# Every port that switches in some mode meets a buffer, so the transceiver sees one cell's
# load and drive. The scan ports are constant in func, so their case analysis is lifted for
# the insertion; the constraints are read again after the tree.
unset_case_analysis [get_ports {scan_en scan_mode scan_in[*]}]
buffer_ports
detailed_placement

# CLK_RAMP DISTRIBUTION
# The ramp clock enters on the west edge and reaches 6,500 sinks over the whole die. The
# root buffer at the pin drives trunk buffers over Metal4 and Metal5, and each trunk buffer
# drives column drivers and the largest clock gates. A column driver feeds the taps of its
# regions, the other clock gates and a buffer at each SRAM's clock pin. Below a tap or a
# gate, branch buffers drive leaf buffers, and each leaf drives up to eight registers.
source flow/clock_tree.tcl
set block [ord::get_db_block]
set ramp_port_net [[$block findBTerm clk_ramp] getNet]
set ramp_flops {}
set ramp_gates {}
set sram_clock_pins {}
foreach iterm [$ramp_port_net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set load [list $iterm [um [$box xCenter]] [um [$box yCenter]]]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    } elseif {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend ramp_gates $load
    } else {
        lappend ramp_flops $load
    }
}
puts "clk_ramp loads: [llength $ramp_flops] registers, [llength $ramp_gates] clock gates, [llength $sram_clock_pins] SRAMs"

set clock_cells {}

# REGIONS
# The box of the registers and gates is cut into columns and rows of equal size.
set all_loads [concat $ramp_flops $ramp_gates]
set xs [lmap load $all_loads {lindex $load 1}]
set ys [lmap load $all_loads {lindex $load 2}]
set region_x0 [tcl::mathfunc::min {*}$xs]
set region_y0 [tcl::mathfunc::min {*}$ys]
set region_width [expr {([tcl::mathfunc::max {*}$xs] - $region_x0) / $clock_tap_columns + 0.001}]
set region_height [expr {([tcl::mathfunc::max {*}$ys] - $region_y0) / $clock_tap_rows + 0.001}]
set region_flops {}
foreach load $ramp_flops {
    dict lappend region_flops [region_of {*}[lrange $load 1 2]] $load
}

# TAPS
# Column loads are {input pin, x, y} of taps, clock gates and SRAM clock buffers.
set column_loads {}
set report_lines {}
foreach key [lsort [dict keys $region_flops]] {
    lassign $key column row
    set index 0
    foreach group [split_loads [dict get $region_flops $key] $clock_tap_registers] {
        set label ${column}_${row}_$index
        lassign [centroid $group] x y
        set tap [clock_buffer $clock_trunk_buffer clock_tap_$label $x $y]
        move_loads [build_leaves tap_$label $group $clock_leaf_buffer $clock_branch_buffer] [clock_net clock_tap_net_$label $tap]
        dict lappend column_loads $column [list [$tap findITerm A] $x $y]
        set units {}
        foreach load $group {
            regexp {^([^.$\\]+)} [[[lindex $load 0] getInst] getName] -> unit
            dict incr units $unit
        }
        lappend report_lines [format "tap %-8s at %6.0f %6.0f: %4d registers (%s)" $label $x $y [llength $group] \
            [join [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 7] " "]]
        incr index
    }
}

# GATED TREES
# A gate's clock pin hangs on its column driver, one buffer stage above a tap, because the
# gate and the large buffer after it add two stages to its registers' path. The largest
# gates, whose registers spread widest, hang on a trunk buffer, one stage higher still.
set large_gates {}
foreach load $ramp_gates {
    set gate [[lindex $load 0] getInst]
    set output [[$gate findITerm GCLK] getNet]
    set registers {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend registers [list $iterm [um [$box xCenter]] [um [$box yCenter]]]
    }
    set label [label_of [string map {.u_cell ""} [$gate getName]]]
    set gate_root [clock_buffer $clock_trunk_buffer clock_gate_root_$label [lindex $load 1] [lindex $load 2]]
    set loads [build_leaves $label $registers $clock_gated_leaf_buffer $clock_gated_branch_buffer \
        [expr {$clock_gate_roots * $clock_fanout}]]
    set root_groups [split_loads $loads $clock_fanout]
    move_loads [lindex $root_groups 0] [clock_net clock_gate_root_net_$label $gate_root]
    [$gate_root findITerm A] connect $output

    # Over 512 registers the gate drives a second root beside the first, which keeps its
    # registers as many stages from the gate as every other gate's.
    set root_index 0
    foreach group [lrange $root_groups 1 end] {
        incr root_index
        set extra_root [clock_buffer $clock_trunk_buffer clock_gate_root_${label}_$root_index [lindex $load 1] [lindex $load 2]]
        move_loads $group [clock_net clock_gate_root_net_${label}_$root_index $extra_root]
        [$extra_root findITerm A] connect $output
    }
    if {[llength $registers] > $clock_large_gate} {
        lappend large_gates $load
    } else {
        lassign [region_of [lindex $load 1] [lindex $load 2]] column
        dict lappend column_loads $column $load
    }
    lappend report_lines [format "gate %s: %d registers, %d loads on its driver" [$gate getName] [llength $registers] [llength $loads]]
}

# SRAM CLOCKS
# Each SRAM's clock pin has a buffer of its own just beyond the halo, fed by its column
# driver, so that its clock can be set to arrive ahead of its registers'.
foreach iterm $sram_clock_pins {
    set pin [$iterm getBBox]
    set sram [$iterm getInst]
    set outward [expr {[$pin yCenter] > [[$sram getBBox] yCenter] ? 1 : -1}]
    set x [um [$pin xCenter]]
    set y [expr {[um [$pin yCenter]] + $outward * ($macro_halo + 5.0)}]
    set label [label_of [lindex [split [$sram getName] .] 1]]
    set buffer [clock_buffer $clock_sram_buffer clock_sram_$label $x $y]
    $iterm disconnect
    $iterm connect [clock_net clock_sram_net_$label $buffer]
    lassign [region_of $x $y] column
    dict lappend column_loads $column [list [$buffer findITerm A] $x $y]
}

# COLUMN DRIVERS, TRUNK AND ROOT
# The root's net would span the die, and its far end would see a slow edge, so the root
# drives trunk buffers, each near the column drivers that it feeds.
set column_drivers {}
foreach column [lsort -integer [dict keys $column_loads]] {
    set index 0
    foreach group [split_loads [dict get $column_loads $column] $clock_column_fanout] {
        lassign [centroid $group] x y
        set driver [clock_buffer $clock_trunk_buffer clock_column_${column}_$index $x $y]
        move_loads $group [clock_net clock_column_net_${column}_$index $driver]
        lappend column_drivers [list [$driver findITerm A] $x $y]
        lappend report_lines [format "column driver %d,%d at %6.0f %6.0f: %d loads" $column $index $x $y [llength $group]]
        incr index
    }
}
set trunk_nets {}
set root_loads {}
set index 0
foreach group [split_loads [concat $column_drivers $large_gates] $clock_trunk_fanout] {
    lassign [centroid $group] x y
    set trunk [clock_buffer $clock_trunk_buffer clock_trunk_$index $x $y]
    set net [clock_net clock_trunk_net_$index $trunk]
    move_loads $group $net
    lappend trunk_nets [$net getName]
    lappend root_loads [list [$trunk findITerm A] $x $y]
    lappend report_lines [format "trunk buffer %d at %6.0f %6.0f: %d column drivers and large gates" $index $x $y [llength $group]]
    incr index
}
if {[llength $root_loads] > $clock_fanout} {
    error "clk_ramp root would drive [llength $root_loads] trunk buffers, more than $clock_fanout"
}
set port_box [lindex [[lindex [[$block findBTerm clk_ramp] getBPins] 0] getBoxes] 0]
set root [clock_buffer $clock_trunk_buffer clock_root [expr {[um [[$block getCoreArea] xMin]] + 5.0}] [um [$port_box yCenter]]]
if {[llength [$ramp_port_net getITerms]]} {
    error "clk_ramp port still drives [llength [$ramp_port_net getITerms]] pins after the trunk took its loads"
}
[$root findITerm A] connect $ramp_port_net
move_loads $root_loads [clock_net clock_root_net $root]

# The trunk's wires take twice the width and spacing. Like every clock net that reaches no
# register, they keep to the upper layers (set_wire_estimates).
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat clock_root_net $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $net
}
foreach load $column_drivers {
    assign_ndr -ndr clock_trunk -net [[[[[lindex $load 0] getInst] findITerm X] getNet] getName]
}
detailed_placement

# BALANCE
set_propagated_clock [get_clocks clk_ramp]
set report_lines [concat $report_lines [balance_clock_ends cts $clock_balance_rounds -placement] [trim_sram_clocks]]
set_dont_touch [get_cells $clock_cells]

# FABRIC CLOCK TREE
# The gates get their trees first, so that the tree from the port balances its registers
# against them.
set fabric_gate_nets {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [[[$inst findITerm CLK] getNet] getName] eq "clk_fabric"} {
        lappend fabric_gate_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $fabric_gate_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
clock_tree_synthesis -clk_nets clk_fabric -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

puts [join $report_lines \n]
file mkdir $build_dir/reports
set report [open $build_dir/reports/7_cts_trunk.rpt w]
puts $report [join $report_lines \n]
close $report

# PORT BUDGETS
# The port delays count from the mean clock arrival at the registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_latency -digits 3

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable getITerms]]
if {$scan_enable_loads > 8} {
    error "scan_en lost its buffer tree: $scan_enable_loads loads on its port net"
}

# REPORTS
estimate_parasitics -placement
report_stage_timing 7_cts
report_clock_skew -digits 3 > $build_dir/reports/7_cts_clocks.rpt
report_clock_latency -digits 3 >> $build_dir/reports/7_cts_clocks.rpt

save_stage 7_cts
