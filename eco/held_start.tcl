source eco/common.tcl

set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO_BASE_BUILD)/final.odb
read_sdc $func_sdc
set_wire_estimates
set_corner_wire_estimates
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# BASE TIMING
read_extracted_parasitics held_start_before
read_sdc $func_sdc
report_stage_timing held_start_before
set cells_before [cell_states]

# REGISTERS OF THE FIX
# The fix is found by register names, which synthesis keeps, so that it reads the same in
# both designs. Each register's output net carries its name.
proc register_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc register_cell {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "no driver of [$net getName]"
}

set shadow_event [register_net u_moment.shadow_event]
set learn [register_net {u_cfg.u_regs.control_q[0]}]
set busy [register_net u_update.busy_q]
set job_learn [register_net u_update.job_learn_q]
set increment_now [register_net u_update.increment_now_q]
set entry_capture [register_net u_update.entry_capture_q]
set update_cells [lmap net [list $busy $job_learn $increment_now $entry_capture] {register_cell $net}]
set fix_cells [lmap net [list $busy $job_learn $increment_now $entry_capture $shadow_event] {register_cell $net}]

set xs [lmap inst $fix_cells {[$inst getBBox] xCenter}]
set ys [lmap inst $fix_cells {[$inst getBBox] yCenter}]
set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
puts [format "registers of the fix around (%.1f, %.1f) um, spread %.1f x %.1f um" [um $center_x] [um $center_y] \
    [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]]

# SPARES
# The functions that the fix needs, and the spare cells that can serve each, with the pins
# that take its inputs and the output. Inputs that a function leaves out stay tied low, so an
# a21oi, o21ai or a22oi serves as a NAND2 and an xnor2, a21oi or nor2 as an inverter.
set functions {
    flop  {{sg13g2_sdfrbpq_1 {} Q}}
    mux   {{sg13g2_mux2_1 {A0 A1 S} X}}
    oai21 {{sg13g2_o21ai_1 {A1 A2 B1} Y}}
    nor2  {{sg13g2_nor2_1 {A B} Y}}
    nand2 {{sg13g2_nand2_1 {A B} Y} {sg13g2_a21oi_1 {A1 A2} Y} {sg13g2_o21ai_1 {A1 B1} Y} {sg13g2_a22oi_1 {A1 A2} Y}}
    inv   {{sg13g2_inv_1 {A} Y} {sg13g2_xnor2_1 {A} Y} {sg13g2_a21oi_1 {B1} Y} {sg13g2_nor2_1 {A} Y}}
}
set needs {flop 1 mux 1 oai21 1 nor2 2 nand2 2 inv 4}

# Free spares by group, and a group's assignment of spares to the needs, scarcest function
# first, or an empty list if the group cannot serve them all.
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(\d+)_\d+$} $name -> group]} continue
    set taken 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set taken 1
        }
    }
    if {!$taken} {
        dict lappend groups $group $inst
    }
}

proc serve {spares} {
    set free $spares
    set plan {}
    dict for {function count} $::needs {
        for {set k 0} {$k < $count} {incr k} {
            set found 0
            foreach choice [dict get $::functions $function] {
                lassign $choice master inputs output
                set index [lsearch -exact [lmap inst $free {[$inst getMaster] getName}] $master]
                if {$index < 0} continue
                lappend plan $function [list [lindex $free $index] $inputs $output]
                set free [lreplace $free $index $index]
                set found 1
                break
            }
            if {!$found} {
                return {}
            }
        }
    }
    return $plan
}

# The nearest group, by its flip-flop, that can serve the whole fix.
set best_plan {}
set best_distance 1e30
dict for {group spares} $groups {
    set plan [serve $spares]
    if {![llength $plan]} continue
    set box [[lindex [dict get $plan flop] 0] getBBox]
    set distance [expr {abs([$box xCenter] - $center_x) + abs([$box yCenter] - $center_y)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set best_plan $plan
        set best_group $group
    }
}
if {![llength $best_plan]} {
    error "no spare group can serve the fix"
}
set used {}
proc take_spare {function} {
    set index [lsearch -exact $::best_plan $function]
    if {$index < 0} {
        error "no spare left for $function"
    }
    set gate [lindex $::best_plan [expr {$index + 1}]]
    set ::best_plan [lreplace $::best_plan $index [expr {$index + 1}]]
    set inst [lindex $gate 0]
    dict set ::used [$inst getName] "$function [[$inst getMaster] getName]"
    return $gate
}

# A gate of the fix: its inputs on the given nets, its output on a new net.
proc make_gate {function inputs name} {
    lassign [take_spare $function] inst pins output
    foreach pin $pins net $inputs {
        connect_pin $inst $pin $net
    }
    return [new_output $inst $output $name]
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_output {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    connect_pin $inst $pin $net
    return $net
}

# The clock and reset of the new register: a leaf net of the same tree as the update's own
# registers, with a sink to spare under the fanout limit, whose driver lies nearest. A net
# belongs to the tree of the first net above it that no buffer drives, which is the clock
# port for the ungated clock and the reset synchronizer's output for the reset.
set roots {}
proc net_root {net} {
    set start [$net getName]
    if {[dict exists $::roots $start]} {
        return [dict get $::roots $start]
    }
    for {set step 0} {$step < 40} {incr step} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    dict set ::roots $start [$net getName]
    return [$net getName]
}

proc nearest_net {pin target} {
    set root [net_root [[[lindex $::update_cells 0] findITerm $pin] getNet]]
    set box [$target getBBox]
    set best NULL
    set best_distance 1e30
    set seen {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "NULL" || $sinks >= $::clock_fanout || [net_root $net] ne $root} continue
        set dbox [$driver getBBox]
        set distance [expr {abs([$dbox xCenter] - [$box xCenter]) + abs([$dbox yCenter] - [$box yCenter])}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no $pin net of $root with room for [$target getName]"
    }
    puts [format "%s of %s: %s, its driver %.1f um away" $pin [$target getName] [$best getName] [um $best_distance]]
    return $best
}

global_route -start_incremental

# ENTRY READY
# entry_ready_q = ~shadow_event & (entry_ready_q | entry_capture_q)
lassign [take_spare flop] ready_flop
set entry_ready [new_output $ready_flop Q u_update.entry_ready_q]
set ready_clock [nearest_net CLK $ready_flop]
connect_pin $ready_flop CLK $ready_clock
connect_pin $ready_flop RESET_B [nearest_net RESET_B $ready_flop]
set ready_gone [make_gate nor2 [list $entry_ready $entry_capture] held_start_ready_gone]
connect_pin $ready_flop D [make_gate nor2 [list $shadow_event $ready_gone] held_start_ready_next]

# LEARN FLAG
# job_learn_q = shadow_event ? learn : job_learn_q & (~increment_now_q | entry_ready_q)
set no_increment [make_gate inv [list $increment_now] held_start_no_increment]
set drop [make_gate oai21 [list $no_increment $entry_ready $job_learn] held_start_learn_drop]
set keep [make_gate inv [list $drop] held_start_learn_keep]
connect_pin [register_cell $job_learn] D [make_gate mux [list $keep $learn $shadow_event] held_start_learn_next]

# LATE WORD
# entry_capture_q takes its old input only while the update is busy.
set capture_flop [register_cell $entry_capture]
set capture_input [[$capture_flop findITerm D] getNet]
set capture_off [make_gate nand2 [list $capture_input $busy] held_start_capture_off]
connect_pin $capture_flop D [make_gate inv [list $capture_off] held_start_capture_next]

# INCREMENTS
# The entry registers take an increment only once the entry is in them, so the logic that
# increment_now_q feeds sees it gated by entry_ready_q. The learn flag above and the scan
# path keep the register's own output.
set increment_loads {}
foreach iterm [$increment_now getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    if {[string match spare_* [[$iterm getInst] getName]]} continue
    lappend increment_loads $iterm
}
set increment_off [make_gate nand2 [list $increment_now $entry_ready] held_start_increment_off]
set increment_on [make_gate inv [list $increment_off] held_start_increment_on]
foreach iterm $increment_loads {
    $iterm disconnect
    $iterm connect $increment_on
}

# SCAN
# The new register joins the chain of a register on its own clock leaf, after it: it shifts
# from that register's output with its scan enable, and the register that followed shifts
# from the new one. The chain list is written again.
set chains {}
set chain_file [open $build_dir/scan_chains.txt r]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chain -1
set chain_of {}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> chain]} continue
    if {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
        dict set chain_of $name $chain
    }
}
set scan_before NULL
set scan_distance 1e30
set ready_box [$ready_flop getBBox]
foreach iterm [$ready_clock getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {$inst eq $ready_flop || ![dict exists $chain_of $name]} continue
    set order [dict get $chains [dict get $chain_of $name]]
    if {[lsearch -exact $order $name] == [llength $order] - 1} continue
    set enable [[$inst findITerm SCE] getNet]
    if {[llength [$enable getITerms]] > $clock_fanout} continue
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$ready_box xCenter]) + abs([$box yCenter] - [$ready_box yCenter])}]
    if {$distance < $scan_distance} {
        set scan_distance $distance
        set scan_before $inst
    }
}
if {$scan_before eq "NULL"} {
    error "no register of a chain on [$ready_clock getName] to follow"
}
set before_name [$scan_before getName]
set chain [dict get $chain_of $before_name]
set order [dict get $chains $chain]
set scan_after [$block findInst [lindex $order [expr {[lsearch -exact $order $before_name] + 1}]]]
# Hold repair may have put delay cells on the link, so the new register takes the link as it
# reaches the next register, delay cells included.
set link [[$scan_after findITerm SCD] getNet]
set source $link
for {set step 0} {$step < 10} {incr step} {
    set driver NULL
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || $driver eq $scan_before} break
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
}
if {$source ne [[$scan_before findITerm Q] getNet]} {
    error "[$scan_after getName] does not shift from $before_name"
}
connect_pin $ready_flop SCD $link
connect_pin $ready_flop SCE [[$scan_before findITerm SCE] getNet]
connect_pin $scan_after SCD $entry_ready
set scan_file [open $build_dir/scan_chains.txt w]
set current -1
foreach line $chain_lines {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line -> current clock scan_in scan_out length]} {
        if {$current == $chain} {
            set line "chain $current $clock $scan_in $scan_out [expr {$length + 1}]"
        }
    }
    puts $scan_file $line
    if {$line eq "  $before_name"} {
        puts $scan_file "  [$ready_flop getName]"
    }
}
close $scan_file
puts "scan: [$ready_flop getName] joins chain $chain after $before_name, before [$scan_after getName]"

# FANOUT
# A net that the fix loads beyond the kit's fanout limit of 8 gets one of the group's spare
# buffers, which takes the fix's pins and the existing loads nearest to it until both nets
# keep to the limit. The group's buffers are otherwise left free.
proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

set buffers {}
foreach inst [dict get $groups $best_group] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![dict exists $used [$inst getName]]} {
        lappend buffers [list $inst [[$inst getMaster] getName]]
    }
}
set buffers [lmap entry [lsort -index 1 $buffers] {lindex $entry 0}]
set buffered {}
foreach net [list $shadow_event $learn $busy $job_learn $entry_capture $entry_ready] {
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_fanout} continue
    if {![llength $buffers]} {
        error "[$net getName] has [llength $loads] loads and no spare buffer is left"
    }
    set buffer [lindex $buffers 0]
    set buffers [lrange $buffers 1 end]
    dict set used [$buffer getName] "buffer [[$buffer getMaster] getName]"
    set box [$buffer getBBox]
    set ranked {}
    set own 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set distance [expr {abs([[$inst getBBox] xCenter] - [$box xCenter]) + abs([[$inst getBBox] yCenter] - [$box yCenter])}]
        if {[string match spare_* [$inst getName]]} {
            set distance -1
            incr own
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            set distance 1e12
        }
        lappend ranked [list $iterm $distance]
    }
    set moving [expr {max([llength $loads] + 1 - $clock_fanout, $own)}]
    set branch [new_output $buffer X "[$net getName]_held_start"]
    connect_pin $buffer A $net
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$moving - 1}]] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
    }
    lappend buffered [format "%s: %d loads, %d moved behind %s" [$net getName] [llength $loads] $moving [$buffer getName]]
    puts [lindex $buffered end]
}

# ROUTE THE CHANGED NETS
# Only connections change, so the wires of every net with a changed pin are taken out and
# routed again.
set changes [compare_cells $cells_before [cell_states]]
foreach name [dict keys [dict get $changes nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set drc_report $reports/held_start_drc.rpt
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [open $drc_report r]
set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
set antenna_count [check_antennas -report_file $reports/held_start_antennas.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_count"

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set unexpected {}
foreach kind {added resized moved removed} {
    dict for {name master} [dict get $changes $kind] {
        lappend unexpected "$kind $name"
    }
}
set file [open $reports/held_start.rpt w]
puts $file [format "registers of the fix around (%.1f, %.1f) um" [um $center_x] [um $center_y]]
puts $file "spares used: [dict size $used]"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    puts $file [format "  %-14s %-24s (%7.1f, %7.1f) um, %5.1f um from the registers, drives %s" $name [dict get $used $name] \
        [um [$box xMin]] [um [$box yMin]] \
        [um [expr {abs([$box xCenter] - $center_x) + abs([$box yCenter] - $center_y)}]] [join $outputs]]
}
puts $file "scan: [$ready_flop getName] in chain $chain after $before_name, before [$scan_after getName]"
puts $file "nets buffered for fanout: [llength $buffered]"
foreach line $buffered {
    puts $file "  $line"
}
lassign [coverage_shortfall] short_count short_farthest free_groups
puts $file [format "whole free groups: %d; points beyond %.0f um of every one: %d, farthest %.1f um" \
    $free_groups $spare_reach $short_count $short_farthest]
puts $file "nets with changed pins, rerouted: [dict size [dict get $changes nets]]"
puts $file "cells added, resized, moved or removed: [llength $unexpected]"
foreach line $unexpected {
    puts $file "  $line"
}
puts $file "router violations: $router_violations"
puts $file "antenna violations: $antenna_count"
close $file

if {$router_violations > 0 || $antenna_count > 0 || [llength $unexpected] > 0} {
    error "held start: $router_violations router violations, $antenna_count antenna violations,\
        [llength $unexpected] cells added, changed or moved"
}

# SPARE CELL LIST
write_spare_list $build_dir/spare_cells.txt held_start

# FINAL DATABASE
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
read_extracted_parasitics final
read_sdc $func_sdc
report_stage_timing final
set file [open $reports/held_start.rpt r]
puts [read $file]
close $file
