source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set func_sdc constraints/tomato_clm_func.sdc
set shift_sdc constraints/tomato_clm_shift.sdc

proc read_timing_libraries {} {
    foreach lib $::env(KIT_SLOW_LIBS) {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for the stages that repair hold.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(KIT_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(KIT_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc set_wire_estimates {} {
    set_dont_use $::layout_dont_use
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    set_routing_layers -signal [lindex $::routing_layers 0]-[lindex $::routing_layers end] -clock $::clock_trunk_layers
}

proc open_stage {name {corners slow}} {
    if {$corners eq "slow"} {
        read_timing_libraries
    } else {
        read_corner_libraries
    }
    read_db $::build_dir/$name.odb
    read_sdc $::func_sdc
    set_wire_estimates
    if {$corners ne "slow"} {
        set_corner_wire_estimates
    }
}

# Wire values per corner for the stages from the clock tree on. The values of the LEF left
# setup 0.5 ns more optimistic than extraction, so the flow platform's values, fitted to the
# kit's extraction rules, are read instead, with the capacitance scaled by corner as the
# extraction is.
proc set_corner_wire_estimates {} {
    set source [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl r]
    set fitted [split [read $source] \n]
    close $source
    foreach {corner scale} $::extraction_scales {
        foreach line $fitted {
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
                set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
                set_layer_rc -corner $corner -via $via -resistance $resistance
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
                set_wire_rc -$kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
            }
        }
    }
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
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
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

# Setup at the slow corner and hold at both, with the constraints' derates and uncertainty.
proc report_stage_timing {stage} {
    set reports $::build_dir/reports
    file mkdir $reports
    set summary {}
    foreach corner {slow fast} {
        lappend summary [format "%s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    set file [open $reports/${stage}_timing.rpt w]
    puts $file [join $summary \n]
    close $file
    report_checks -path_delay max -corner slow -group_path_count 20 -sort_by_slack -format end >> $reports/${stage}_timing.rpt
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/${stage}_timing.rpt
    close [open $reports/${stage}_hold.rpt w]
    foreach corner {slow fast} {
        report_checks -path_delay min -corner $corner -group_path_count 20 -sort_by_slack -format end >> $reports/${stage}_hold.rpt
        report_checks -path_delay min -corner $corner -group_path_count 3 -digits 3 >> $reports/${stage}_hold.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
    set utilization [report_floorplan_utilization]
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            incr cells
        }
    }
    lappend summary "$cells instances without fill, $utilization"
    set file [open $reports/${stage}_summary.rpt w]
    puts $file [join $summary \n]
    close $file
    puts [join $summary \n]
}

# Extracted parasitics at both corners. The kit's extraction rules are nominal, so the slow
# and fast files scale the capacitance by the spread of its other rule sets, 12% up and
# down, as the sign-off timing does. The timer sees them only once they are read back.
proc read_extracted_parasitics {stage} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/${stage}_nominal.spef
    set source [open $::build_dir/${stage}_nominal.spef r]
    set nominal [read $source]
    close $source
    foreach {corner scale} $::extraction_scales {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit of 1 PF in the extracted parasitics"
        }
        set file [open $::build_dir/${stage}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $::build_dir/${stage}_$corner.spef
    }
}
