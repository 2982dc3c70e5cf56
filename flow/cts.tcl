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

# CLOCK TREES
# The SRAM clock pins are sinks of the register trees, so they are balanced against the
# flops and not left on a tree of their own.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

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
