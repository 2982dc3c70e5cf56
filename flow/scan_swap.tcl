source flow/common.tcl

open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives nothing in the netlist"
}

# SCAN FLOP SWAP
# Every flop takes its scan twin of the same drive in place, under its own name. The scan
# data pins stay open until the chains are stitched after global placement.
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master_name -> q_only drive]} continue
    set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped [$twin getName]
}
dict for {master count} $swapped {
    puts "scan swap: $count to $master"
}

set left [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} continue
    $inst getName
}]
if {[llength $left]} {
    error "flops left without a scan twin: [lrange $left 0 9]"
}

report_floorplan_utilization
save_stage 2_scan
