source flow/common.tcl

open_stage 3_pdn

set block [ord::get_db_block]

# READ PATHS AT THE SRAM PINS
# The cells from each A_DOUT pin to its read register are held in the rows just beyond the
# halo, over the pin, while the rest is placed. Left free, the placer pulls them towards
# their loads, and where an SRAM faces another the macro then drives the whole channel
# between the halos.
proc pin_edge {inst} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MX R180}} {
        return [list [um [$box yMax]] 1]
    }
    list [um [$box yMin]] -1
}

# The first rows beyond the halo on the pin side, within the macro's width, nearest first.
proc read_band {inst} {
    lassign [pin_edge $inst] edge direction
    set box [$inst getBBox]
    set near [expr {$edge + $direction * $::macro_halo}]
    set far [expr {$near + $direction * ($::read_band_rows + 1) * $::row_height}]
    set low [expr {min($near, $far)}]
    set high [expr {max($near, $far)}]
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box yMin]] < $low - 0.001 || [um [$row_box yMax]] > $high + 0.001} continue
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        lappend rows [list $row [expr {abs([um [$row_box yCenter]] - $edge)}]]
    }
    lmap entry [lsort -real -index 1 $rows] {lindex $entry 0}
}

# Cells from an output pin through single-load nets to the first register, or nothing.
proc read_path {iterm registers} {
    set path {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set loads [lmap load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load
        }]
        if {[llength $loads] != 1} {
            return {}
        }
        set inst [[lindex $loads 0] getInst]
        lappend path $inst
        if {[dict exists $registers [$inst getName]]} {
            return $path
        }
        set net "NULL"
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set net [$output getNet]
            }
        }
    }
    return {}
}

# Nearest free sites to x in one row, at most max_shift away, or nothing.
proc free_spot {row x width max_shift} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$row_box xMin]
    set start [expr {$origin + $site * round(double($x - $origin) / $site)}]
    for {set step 0} {$step * $site <= $max_shift} {incr step} {
        foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
            if {$candidate < $origin || $candidate + $width > [$row_box xMax]} continue
            set clear 1
            foreach taken [dict get $::band_taken $row] {
                if {$candidate < [lindex $taken 1] && $candidate + $width > [lindex $taken 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return {}
}

proc hold_in_band {inst rows x} {
    set width [[$inst getMaster] getWidth]
    foreach row $rows {
        set spot [free_spot $row [expr {$x - $width / 2}] $width [dbu 40.0]]
        if {$spot eq ""} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $spot [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        dict lappend ::band_taken $row [list $spot [expr {$spot + $width}]]
        return 1
    }
    return 0
}

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set held {}
set band_taken [dict create]
foreach sram [sram_instances] {
    set rows [read_band $sram]
    foreach row $rows {
        if {![dict exists $band_taken $row]} {
            dict set band_taken $row {}
        }
    }
    set paths 0
    set bits 0
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        incr bits
        set path [read_path $iterm $registers]
        if {![llength $path]} continue
        lassign [$iterm getAvgXY] found pin_x
        if {!$found} {
            error "[$sram getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        # Logic in the row nearest the pin, the register one row further out.
        foreach inst [lrange $path 0 end-1] {
            if {![hold_in_band $inst $rows $pin_x]} {
                error "no room in the read band of [$sram getName] for [$inst getName]"
            }
            lappend held $inst
        }
        if {![hold_in_band [lindex $path end] [concat [lrange $rows 1 end] [lindex $rows 0]] $pin_x]} {
            error "no room in the read band of [$sram getName] for [[lindex $path end] getName]"
        }
        lappend held [lindex $path end]
        incr paths
    }
    puts [format "read band of %s: %d rows, %d of %d read paths held over their pins" \
        [$sram getName] [llength $rows] $paths $bits]
    if {$paths < $bits} {
        error "[expr {$bits - $paths}] read paths of [$sram getName] have no single-load path to a register"
    }
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $placement_density

# MOMENT NETWORK DENSITY
# The moment trees cross every lane's bits in one spot, so their region is held to a lower
# density and the placement is spread again from where it stands.
lassign [moment_region] x0 y0 x1 y1 count
set moment_region [list $x0 $y0 $x1 $y1]
puts [format "moment network region: (%.1f %.1f) (%.1f %.1f) um, %d cells, density %d%%" {*}$moment_region $count $moment_density]
set moment_blockage [create_blockage -region $moment_region -max_density $moment_density]
global_placement -incremental -density $placement_density

# The detailed placer takes a partial blockage for a hard one, so the blockage goes once the
# cells are spread.
odb::dbBlockage_destroy $moment_blockage

# Read paths free for legalization and repair
foreach inst $held {
    $inst setPlacementStatus PLACED
}

report_floorplan_utilization
save_stage 4_global
