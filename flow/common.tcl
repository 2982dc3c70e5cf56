source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set func_sdc constraints/tomato_clm_func.sdc

proc read_timing_libraries {} {
    foreach lib $::env(KIT_SLOW_LIBS) {
        read_liberty $lib
    }
}

proc set_wire_estimates {} {
    set_dont_use $::layout_dont_use
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    set_routing_layers -signal [lindex $::routing_layers 0]-[lindex $::routing_layers end]
}

proc open_stage {name} {
    read_timing_libraries
    read_db $::build_dir/$name.odb
    read_sdc $::func_sdc
    set_wire_estimates
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc sram_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc sram_of_master {master} {
    lmap inst [sram_instances] {
        if {[[$inst getMaster] getName] ne $master} continue
        set inst
    }
}

# Utilization as the floorplan defines it: cells and macros over the core less the keep-out.
proc report_floorplan_utilization {} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set keepout_x [expr {[um [$die xMin]] + $::keepout_width_share * [um [$die dx]]}]
    set keepout_y [expr {[um [$die yMax]] - $::keepout_height_share * [um [$die dy]]}]
    set keepout_area [expr {max(0.0, $keepout_x - [um [$core xMin]]) * max(0.0, [um [$core yMax]] - $keepout_y)}]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_area)}]
    set line [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, keep-out %.0f um2: %.2f%%" \
        $cell_area $macro_area $core_area $keepout_area [expr {100.0 * $utilization}]]
    puts $line
    return $line
}

# The moment network's region: the box of the middle 90% of its cells in each direction.
proc moment_region {} {
    set xs {}
    set ys {}
    foreach inst [get_cells u_moment.*] {
        set box [[sta::sta_to_db_inst $inst] getBBox]
        lappend xs [um [$box xCenter]]
        lappend ys [um [$box yCenter]]
    }
    if {[llength $xs] < 100} {
        error "moment network not found: [llength $xs] cells under u_moment"
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set low [expr {int(0.05 * ([llength $xs] - 1))}]
    set high [expr {int(0.95 * ([llength $xs] - 1))}]
    list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] [llength $xs]
}
