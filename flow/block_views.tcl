source flow/common.tcl

set view_dir $::env(VIEW_DIR)
read_timing_libraries
read_db $build_dir/final.odb
set block [ord::get_db_block]

# ABSTRACT
# Every layer that the block uses is closed over its whole outline, keep-out included.
write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_TOP).lef

# PIN ORDER
# Each pin's edge, its rank along that edge (south to north, or west to east), layer and
# centre, from the layout.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "[$bterm getName] has [llength $bpins] pins"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    set edges [list \
        west [expr {$x - [um [$die xMin]]}] east [expr {[um [$die xMax]] - $x}] \
        south [expr {$y - [um [$die yMin]]}] north [expr {[um [$die yMax]] - $y}]]
    set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
}
set file [open $view_dir/$::env(DESIGN_TOP).pins w]
puts $file [format "# %-6s %5s  %-20s %-8s %10s %10s" edge order pin layer x_um y_um]
foreach edge {west east south north} {
    set order 0
    foreach entry [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
        lassign $entry edge position name layer x y
        puts $file [format "  %-6s %5d  %-20s %-8s %10.3f %10.3f" $edge [incr order] $name $layer $x $y]
    }
}
close $file
puts "pin order: [llength $pins] pins"
