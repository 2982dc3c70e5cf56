source flow/common.tcl

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_timing_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $func_sdc

set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA AND SCAN ALLOWANCE
# Each flop will become its scan twin after the floorplan, so the outline counts the
# twin's area now.
set cell_area 0.0
set scan_allowance 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_dfrbp(q?)_(\d)$} [$master getName] -> q_only drive]} {
        set twin [$db findMaster sg13g2_sdfrbp${q_only}_$drive]
        set twin_area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
        set scan_allowance [expr {$scan_allowance + $twin_area - $area}]
        incr flop_count
    }
}

# OUTLINE
# The core less the keep-out holds cells, scan twins and macros at the target utilization.
# The keep-out scales with the die, so the width is found by stepping up one site at a time.
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set needed [expr {($cell_area + $scan_allowance + $macro_area) / $target_utilization}]
proc usable_area {width} {
    set height [expr {$width / $::aspect_ratio}]
    set core [expr {($width - 2 * $::core_margin_x) * ($height - 2 * $::core_margin_y)}]
    set keepout [expr {($::keepout_width_share * $width - $::core_margin_x) * ($::keepout_height_share * $height - $::core_margin_y)}]
    expr {$core - $keepout}
}
set width [expr {$site_width * ceil(sqrt($needed * $aspect_ratio) / $site_width)}]
while {[usable_area $width] < $needed} {
    set width [expr {$width + $site_width}]
}
set area_width $width
if {$width < $least_width} {
    set width [expr {$site_width * ceil($least_width / $site_width)}]
}
set core_width [expr {$width - 2 * $core_margin_x}]
set core_height [expr {$row_height * round(($width / $aspect_ratio - 2 * $core_margin_y) / $row_height)}]
set height [expr {$core_height + 2 * $core_margin_y}]

set derivation [list "outline derivation:" \
    [format "  standard cells     %10.0f um2" $cell_area] \
    [format "  scan allowance     %10.0f um2 (%d flops to their scan twins)" $scan_allowance $flop_count] \
    [format "  macros             %10.0f um2" $macro_area] \
    [format "  usable core        %10.0f um2 at %.0f%%" $needed [expr {100 * $target_utilization}]] \
    [format "  width by area      %10.2f um, least width %.0f um" $area_width $least_width] \
    [format "  outline            %10.2f x %.2f um, core %.2f x %.2f um" $width $height $core_width $core_height]]
file mkdir $build_dir/reports
set report [open $build_dir/reports/1_floorplan_outline.rpt w]
puts $report [join $derivation \n]
close $report
puts [join $derivation \n]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]

foreach layer $routing_layers {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_wire_estimates

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# KEEP-OUT
# The north-west corner stays free of cells, wires and grid for the PLL's converter and
# oscillator driver. Its south edge falls on a row boundary.
set keepout_x1 [expr {$site_width * ceil($keepout_width_share * $width / $site_width)}]
set keepout_y0 [expr {$core_y0 + $row_height * floor(($height - $keepout_height_share * $height - $core_y0) / $row_height)}]
create_blockage -region [list 0 $keepout_y0 $keepout_x1 $height]
set tech [$db getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    odb::dbObstruction_create $block [$tech findLayer $name] 0 [dbu $keepout_y0] [dbu $keepout_x1] [dbu $height]
}

# A row whose upper rail lies on the keep-out's edge would lose that rail to the keep-out's
# obstructions, so it is cut back with the rows inside.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] < $keepout_y0 - 0.001 || [um [$box xMin]] >= $keepout_x1} continue
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {int(round(([um [$box xMax]] - $keepout_x1) / $site_width))}]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [dbu $keepout_x1] $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

# MACROS
# Pins of every SRAM lie on its lower edge in R0. The correction banks face south from the
# north edge, the moment buffer and limit history face north from the south edge, and the
# captures stand on the east edge facing the pins between them.
proc place_sram {inst x y orient} {
    set x [expr {0.005 * round($x / 0.005)}]
    set y [expr {0.005 * round($y / 0.005)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set halo [dbu $::macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
}

set correction [sram_of_master RM_IHPSG13_1P_256x48_c2_bm_bist]
set wide [sram_of_master RM_IHPSG13_1P_256x64_c2_bm_bist]
set captures [sram_of_master RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $correction] != 2 || [llength $wide] != 2 || [llength $captures] != 2} {
    error "expected two SRAMs of each kind, found [llength $correction], [llength $wide] and [llength $captures]"
}
set correction [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $correction]
set captures [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $captures]
foreach inst $wide {
    if {[string match *u_moment_buf* [$inst getName]]} {
        set moment_buffer $inst
    } else {
        set history $inst
    }
}
set macro_height [um [[$history getMaster] getHeight]]
set correction_width [um [[[lindex $correction 0] getMaster] getWidth]]
set wide_width [um [[$history getMaster] getWidth]]
set capture_width [um [[[lindex $captures 0] getMaster] getWidth]]

place_sram [lindex $correction 0] [expr {$keepout_x1 + $macro_gap}] [expr {$core_y1 - $macro_height}] R0
place_sram [lindex $correction 1] [expr {$core_x1 - $correction_width}] [expr {$core_y1 - $macro_height}] R0
place_sram $history [expr {$core_x1 - $wide_width}] $core_y0 MX
place_sram $moment_buffer [expr {$core_x1 - 2 * $wide_width - $macro_gap}] $core_y0 MX

# The limit history and the east correction bank face a capture across their pin edge.
# With only the two halos between them, read data under a capture found its first row about
# 450 um away, beyond the SRAM output's 64 fF limit, so each capture stands a band of rows
# further off. The read registers take that band at placement.
set band_bottom [expr {$core_y0 + $row_height * ceil(($macro_height + $macro_halo) / $row_height - 1e-6)}]
set lower_capture_y [expr {$band_bottom + $read_band_rows * $row_height + $macro_halo}]
set band_top [expr {$core_y0 + $row_height * floor(($core_y1 - $core_y0 - $macro_height - $macro_halo) / $row_height + 1e-6)}]
set upper_capture_y [expr {$band_top - $read_band_rows * $row_height - $macro_halo - $macro_height}]
place_sram [lindex $captures 0] [expr {$core_x1 - $capture_width}] $lower_capture_y MX
place_sram [lindex $captures 1] [expr {$core_x1 - $capture_width}] $upper_capture_y R0

set srams [sram_instances]
foreach a $srams {
    foreach b $srams {
        if {[$a getName] >= [$b getName]} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        set gap_x [expr {max([$box_b xMin] - [$box_a xMax], [$box_a xMin] - [$box_b xMax])}]
        set gap_y [expr {max([$box_b yMin] - [$box_a yMax], [$box_a yMin] - [$box_b yMax])}]
        if {max($gap_x, $gap_y) < [dbu $macro_gap]} {
            error "[$a getName] and [$b getName] stand [um [expr {max($gap_x, $gap_y)}]] um apart on this outline"
        }
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West edge, south to north: timestamp lanes 0 to 3, clk_ramp, lanes 4 to 7, then the
# control word just below the keep-out, nearest the PLL.
proc place_edge_pins {x names y_first y_last} {
    set step [expr {($y_last - $y_first) / max(1, [llength $names] - 1)}]
    set y $y_first
    foreach name $names {
        set track_y [expr {$::track_y_pitch * round($y / $::track_y_pitch)}]
        place_pin -pin_name $name -layer $::pin_layer -location [list $x $track_y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

set west {}
for {set lane 0} {$lane < 8} {incr lane} {
    if {$lane == 4} {
        lappend west clk_ramp
    }
    for {set bit 0} {$bit < 24} {incr bit} {
        lappend west "ts_time\[[expr {24 * $lane + $bit}]\]"
    }
    lappend west "ts_valid\[$lane\]"
}
for {set bit 0} {$bit < 28} {incr bit} {
    lappend west "pll_fcw\[$bit\]"
}
place_edge_pins 0 $west [expr {$core_y0 + $pin_edge_clearance}] [expr {$keepout_y0 - $pin_edge_clearance}]

# East edge, between the captures, south to north: sequencer and alarms, the ramp reset,
# the packet stream around clk_fabric and its reset, then scan.
set east {seq_chirp_start}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend east "seq_profile\[$bit\]"
}
lappend east seq_update_busy alarm_limit alarm_update rst_ramp_n
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "cfg_in_data\[$bit\]"
}
lappend east cfg_in_valid cfg_in_ready rst_fabric_n clk_fabric cfg_out_valid cfg_out_ready
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "cfg_out_data\[$bit\]"
}
lappend east scan_en scan_mode
for {set chain 0} {$chain < 8} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set lower_capture [lindex $captures 0]
set upper_capture [lindex $captures 1]
place_edge_pins $width $east \
    [expr {[um [[$lower_capture getBBox] yMax]] + $pin_edge_clearance}] \
    [expr {[um [[$upper_capture getBBox] yMin]] - $pin_edge_clearance}]

set unplaced [lmap bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]]} continue
    $bterm getName
}]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

report_floorplan_utilization
save_stage 1_floorplan
