# Run by checks/floorplan_check in OpenROAD, which sets the environment.

# FLOORPLAN OF THE PLAN
set plan_utilization 0.46
set plan_utilization_band 0.02
set plan_aspect_ratio 1.4
set plan_least_width 1800.0
set plan_keepout_width 0.30
set plan_keepout_height 0.35
set plan_halo 40.0
set plan_gap 40.0
set plan_pin_layer Metal3
set plan_routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set plan_supply_layer TopMetal1
set plan_chains {clk_ramp clk_ramp clk_ramp clk_ramp clk_ramp clk_ramp clk_ramp clk_fabric}

set failures 0
proc verdict {ok text} {
    if {$ok} {
        puts "pass: $text"
    } else {
        puts "FAIL: $text"
        incr ::failures
    }
}

# FLOW SETTINGS
source flow/settings.tcl
verdict [expr {$target_utilization == $plan_utilization}] "flow utilization target $target_utilization"
verdict [expr {$aspect_ratio == $plan_aspect_ratio}] "flow aspect ratio $aspect_ratio"
verdict [expr {$least_width >= $plan_least_width}] "flow least width $least_width um"
verdict [expr {$keepout_width_share == $plan_keepout_width && $keepout_height_share == $plan_keepout_height}] \
    "flow keep-out $keepout_width_share x $keepout_height_share of the outline"
verdict [expr {$macro_halo >= $plan_halo && $macro_gap >= $plan_gap}] "flow halo $macro_halo um, gap $macro_gap um"
verdict [expr {$pin_layer eq $plan_pin_layer}] "flow pin layer $pin_layer"
verdict [expr {$routing_layers eq $plan_routing_layers}] "flow routing layers $routing_layers"

# LAYOUT
read_lef $::env(CHECK_TECH_LEF)
foreach lef $::env(CHECK_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
proc um {dbu} {
    expr {double($dbu) / $::unit}
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# A DEF keeps no core box, so the core is the die less the flow's margins, and every row
# must lie inside it.
set core_x0 [expr {[um [$die xMin]] + $core_margin_x}]
set core_y0 [expr {[um [$die yMin]] + $core_margin_y}]
set core_x1 [expr {[um [$die xMax]] - $core_margin_x}]
set core_y1 [expr {[um [$die yMax]] - $core_margin_y}]
set rows_outside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $core_x0 - 0.001 || [um [$box xMax]] > $core_x1 + 0.001 || [um [$box yMin]] < $core_y0 - 0.001 || [um [$box yMax]] > $core_y1 + 0.001} {
        incr rows_outside
    }
}
verdict [expr {$rows_outside == 0}] "rows inside the core ($rows_outside outside)"

# OUTLINE
verdict [expr {$width >= $plan_least_width}] [format "outline width %.2f um" $width]
verdict [expr {abs($width / $height - $plan_aspect_ratio) <= 0.01}] [format "outline %.2f x %.2f um, ratio %.3f" $width $height [expr {$width / $height}]]

# KEEP-OUT
set keepout_x0 [um [$die xMin]]
set keepout_x1 [expr {$keepout_x0 + $plan_keepout_width * $width}]
set keepout_y1 [um [$die yMax]]
set keepout_y0 [expr {$keepout_y1 - $plan_keepout_height * $height}]
proc overlaps {box x0 y0 x1 y1} {
    expr {[um [$box xMax]] > $x0 + 0.001 && [um [$box xMin]] < $x1 - 0.001 && [um [$box yMax]] > $y0 + 0.001 && [um [$box yMin]] < $y1 - 0.001}
}
proc covers {box x0 y0 x1 y1} {
    expr {[um [$box xMin]] <= $x0 + 0.001 && [um [$box yMin]] <= $y0 + 0.001 && [um [$box xMax]] >= $x1 - 0.001 && [um [$box yMax]] >= $y1 - 0.001}
}
set intruders [lmap inst [$block getInsts] {
    if {![overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} continue
    $inst getName
}]
verdict [expr {![llength $intruders]}] "keep-out free of cells ([llength $intruders] inside[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"
set placement_blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        set placement_blocked 1
    }
}
verdict $placement_blocked "keep-out under a hard placement blockage"
set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set unblocked [lmap layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {$layer in $blocked_layers} continue
    set layer
}]
verdict [expr {![llength $unblocked]}] "keep-out under routing blockages on Metal1 to TopMetal1[expr {[llength $unblocked] ? ", missing $unblocked" : ""}]"
set grid_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
                incr grid_inside
            }
        }
    }
}
verdict [expr {$grid_inside == 0}] "keep-out free of the power grid ($grid_inside shapes inside)"
set rows_inside [llength [lmap row [$block getRows] {
    if {![overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} continue
    set row
}]]
verdict [expr {$rows_inside == 0}] "keep-out free of rows ($rows_inside inside)"

# UTILIZATION
# Cells (scan flops included) and macros over the core less the keep-out.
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
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set keepout_in_core [expr {max(0.0, $keepout_x1 - $core_x0) * max(0.0, $core_y1 - $keepout_y0)}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
verdict [expr {abs($utilization - $plan_utilization) <= $plan_utilization_band + 1e-9}] \
    [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2 less keep-out %.0f um2)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area $keepout_in_core]

# MACROS
set srams {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        dict lappend srams [[$inst getMaster] getName] $inst
    }
}
set correction [expr {[dict exists $srams RM_IHPSG13_1P_256x48_c2_bm_bist] ? [dict get $srams RM_IHPSG13_1P_256x48_c2_bm_bist] : {}}]
set wide [expr {[dict exists $srams RM_IHPSG13_1P_256x64_c2_bm_bist] ? [dict get $srams RM_IHPSG13_1P_256x64_c2_bm_bist] : {}}]
set captures [expr {[dict exists $srams RM_IHPSG13_1P_256x32_c2_bm_bist] ? [dict get $srams RM_IHPSG13_1P_256x32_c2_bm_bist] : {}}]
verdict [expr {[llength $correction] == 2 && [llength $wide] == 2 && [llength $captures] == 2}] \
    "six SRAMs: [llength $correction] correction, [llength $wide] 256x64, [llength $captures] capture"

proc edges_of {inst} {
    set box [$inst getBBox]
    set edges {}
    if {abs([um [$box xMin]] - $::core_x0) < 0.001} { lappend edges west }
    if {abs([um [$box xMax]] - $::core_x1) < 0.001} { lappend edges east }
    if {abs([um [$box yMin]] - $::core_y0) < 0.001} { lappend edges south }
    if {abs([um [$box yMax]] - $::core_y1) < 0.001} { lappend edges north }
    return $edges
}
proc on_grid {value} {
    expr {abs($value / 0.005 - round($value / 0.005)) < 1e-6}
}
foreach inst [concat $correction $wide $captures] {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict [expr {[$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"}] "$name placed and fixed ([$inst getPlacementStatus])"
    verdict [expr {[llength [edges_of $inst]] > 0}] "$name flush with a core edge ([edges_of $inst])"
    verdict [expr {[um [$box xMin]] >= $core_x0 - 0.001 && [um [$box xMax]] <= $core_x1 + 0.001 && [um [$box yMin]] >= $core_y0 - 0.001 && [um [$box yMax]] <= $core_y1 + 0.001}] "$name inside the core"
    verdict [expr {[on_grid [um [$box xMin]]] && [on_grid [um [$box yMin]]]}] "$name on the manufacturing grid"
    set halo [$inst getHalo]
    set halo_ok 0
    if {$halo ne "NULL"} {
        set halo_ok [expr {min([um [$halo xMin]], [um [$halo yMin]], [um [$halo xMax]], [um [$halo yMax]]) >= $plan_halo - 0.001}]
    }
    verdict $halo_ok "$name has a $plan_halo um halo"
}
foreach inst $correction {
    set box [$inst getBBox]
    verdict [expr {"north" in [edges_of $inst] && [um [$box xMin]] >= $keepout_x1 && [$inst getOrient] in {R0 MY}}] \
        "correction bank [$inst getName] on the north edge east of the keep-out, pins south ([$inst getOrient])"
}
foreach inst $wide {
    verdict [expr {"south" in [edges_of $inst] && [$inst getOrient] in {MX R180}}] \
        "[$inst getName] on the south edge, pins north ([$inst getOrient])"
}
set moment_buffer [lsearch -inline -glob [lmap inst $wide {$inst getName}] *moment*]
set history [lsearch -inline -glob [lmap inst $wide {$inst getName}] *history*]
if {$moment_buffer ne "" && $history ne ""} {
    verdict [expr {[[[$block findInst $moment_buffer] getBBox] xMax] <= [[[$block findInst $history] getBBox] xMin]}] \
        "moment buffer west of the limit history"
} else {
    verdict 0 "moment buffer and limit history told apart by name"
}
set captures [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $captures]
if {[llength $captures] == 2} {
    lassign $captures lower upper
    verdict [expr {"east" in [edges_of $lower] && [$lower getOrient] in {MX R180}}] "lower capture [$lower getName] on the east edge, pins north ([$lower getOrient])"
    verdict [expr {"east" in [edges_of $upper] && [$upper getOrient] in {R0 MY}}] "upper capture [$upper getName] on the east edge, pins south ([$upper getOrient])"
    set east_low [um [[$lower getBBox] yMax]]
    set east_high [um [[$upper getBBox] yMin]]
} else {
    set east_low 0
    set east_high 0
}
set all_srams [concat $correction $wide $captures]
set closest 1e9
foreach a $all_srams {
    foreach b $all_srams {
        if {$a eq $b} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set gap [expr {max([um [$box_b xMin]] - [um [$box_a xMax]], [um [$box_a xMin]] - [um [$box_b xMax]], [um [$box_b yMin]] - [um [$box_a yMax]], [um [$box_a yMin]] - [um [$box_b yMax]])}]
        set closest [expr {min($closest, $gap)}]
    }
}
verdict [expr {$closest >= $plan_gap - 0.001}] [format "SRAMs at least %.0f um apart (closest %.2f um)" $plan_gap $closest]
set in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach sram $all_srams {
        set box [$sram getBBox]
        if {[overlaps [$inst getBBox] [expr {[um [$box xMin]] - $plan_halo}] [expr {[um [$box yMin]] - $plan_halo}] [expr {[um [$box xMax]] + $plan_halo}] [expr {[um [$box yMax]] + $plan_halo}]]} {
            lappend in_halo [$inst getName]
            break
        }
    }
}
verdict [expr {![llength $in_halo]}] "SRAM halos free of cells ([llength $in_halo] inside[expr {[llength $in_halo] ? ", such as [lindex $in_halo 0]" : ""}])"

# PINS
proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]
}
set pins {}
foreach bterm [$block getBTerms] {
    dict set pins [$bterm getName] [pin_box $bterm]
}
set misplaced {}
set wrong_layer {}
set lane_low {}
set lane_high {}
set lowest_word 1e9
set highest_timestamp 0
foreach {name box} $pins {
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    if {$box eq {}} {
        lappend misplaced "$name (no pin)"
        continue
    }
    lassign $box x0 y0 x1 y1 layer
    if {$layer ni $plan_routing_layers} {
        lappend wrong_layer "$name on $layer"
    }
    if {[regexp {^(ts_time|ts_valid|pll_fcw)\[(\d+)\]$|^clk_ramp$} $name -> bus bit]} {
        if {$x0 > [um [$die xMin]] + 0.001 || $y1 > $keepout_y0 || $layer ne $plan_pin_layer} {
            lappend misplaced "$name at ($x0 $y0) on $layer"
        }
        if {$bus eq "pll_fcw"} {
            set lowest_word [expr {min($lowest_word, $y0)}]
        } elseif {$bus ne ""} {
            set lane [expr {$bus eq "ts_time" ? $bit / 24 : $bit}]
            dict set lane_low $lane [expr {min([expr {[dict exists $lane_low $lane] ? [dict get $lane_low $lane] : 1e9}], $y0)}]
            dict set lane_high $lane [expr {max([expr {[dict exists $lane_high $lane] ? [dict get $lane_high $lane] : 0}], $y1)}]
            set highest_timestamp [expr {max($highest_timestamp, $y1)}]
        }
    } else {
        if {$x1 < [um [$die xMax]] - 0.001 || $y0 < $east_low || $y1 > $east_high} {
            lappend misplaced "$name at ($x0 $y0) on $layer"
        }
    }
}
verdict [expr {![llength $misplaced]}] "pins on their edges: west below the keep-out on $plan_pin_layer, east between the captures ([llength $misplaced] off[expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 2]" : ""}])"
verdict [expr {![llength $wrong_layer]}] "signal pins on Metal1 to Metal5 ([llength $wrong_layer] off)"
set lanes_in_order [expr {[dict size $lane_low] == 8}]
for {set lane 1} {$lane < 8 && $lanes_in_order} {incr lane} {
    if {[dict get $lane_low $lane] < [dict get $lane_high [expr {$lane - 1}]]} {
        set lanes_in_order 0
    }
}
verdict $lanes_in_order "timestamp lanes 0 to 7 from south to north"
verdict [expr {$lowest_word > $highest_timestamp}] "pll_fcw at the north end of the west pins"
set supply_layers {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        lappend supply_layers "$net (no pin)"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
verdict [expr {[lsort -unique $supply_layers] eq [list $plan_supply_layer]}] "supply pins on $plan_supply_layer ([lsort -unique $supply_layers])"

# ROUTING LAYERS
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![$net isSpecial]} {
        foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}}]] {
            if {$layer_name ni $plan_routing_layers && $layer_name ne "via"} {
                incr top_metal2
            }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "nothing above the routing layers but the TopMetal1 grid ($top_metal2 shapes)"

# SCAN CHAINS
set chain_file [file join [file dirname $::env(CHECK_DEF)] scan_chains.txt]
if {![file exists $chain_file]} {
    verdict 0 "scan chains recorded in $chain_file"
} else {
    set channel [open $chain_file]
    set chains {}
    set current -1
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> index clock input output length]} {
            set current $index
            dict set chains $index [dict create clock $clock input $input output $output length $length flops {}]
        } elseif {[regexp {^\s+(\S+)$} $line -> flop] && $current >= 0} {
            dict with chains $current { lappend flops $flop }
        }
    }
    close $channel
    set clocks [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index clock}]
    verdict [expr {$clocks eq $plan_chains}] "eight scan chains, seven on clk_ramp and one on clk_fabric ($clocks)"
    set scan_flops 0
    set plain_flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            incr scan_flops
        } elseif {[regexp {^sg13g2_df} $master]} {
            lappend plain_flops [$inst getName]
        }
    }
    # Repair may have buffered a link of a chain, and scan_out is gated by scan_mode: a link is
    # followed back through buffers and that gate.
    proc link_source {net} {
        for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq {} || ![regexp {^sg13g2_(buf|dlygate|and2)} [[[$driver getInst] getMaster] getName]]} {
                return $net
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        return $net
    }
    set recorded 0
    set broken {}
    dict for {index chain} $chains {
        set flops [dict get $chain flops]
        incr recorded [llength $flops]
        if {[llength $flops] != [dict get $chain length]} {
            lappend broken "chain $index lists [llength $flops] of [dict get $chain length] flops"
            continue
        }
        set input [$block findBTerm [dict get $chain input]]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        foreach flop $flops {
            set inst [$block findInst [string map {[ \\[ ] \\]} $flop]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $flop]
            }
            if {$inst eq "NULL"} {
                lappend broken "chain $index: no flop $flop"
                break
            }
            set scan_in [$inst findITerm SCD]
            if {$net eq "NULL" || [link_source [$scan_in getNet]] ne $net} {
                lappend broken "chain $index: $flop not fed by the one before"
                break
            }
            set net [[$inst findITerm Q] getNet]
        }
        set output [$block findBTerm [dict get $chain output]]
        if {$output eq "NULL" || $net eq "NULL" || [link_source [$output getNet]] ne $net} {
            lappend broken "chain $index does not end at [dict get $chain output]"
        }
    }
    verdict [expr {![llength $broken]}] "chains stitched as recorded ([llength $broken] faults[expr {[llength $broken] ? ", such as [lindex $broken 0]" : ""}])"
    verdict [expr {$recorded == $scan_flops && ![llength $plain_flops]}] "every flop on a chain ($recorded recorded, $scan_flops scan flops, [llength $plain_flops] plain flops)"
}

if {$failures} {
    puts "FAIL: $failures floorplan checks failed on $::env(CHECK_DEF)"
    exit 1
}
puts "PASS: floorplan of $::env(CHECK_DEF)"
exit 0
