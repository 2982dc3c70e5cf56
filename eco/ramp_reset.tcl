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
read_extracted_parasitics ramp_reset_before
read_sdc $func_sdc
report_stage_timing ramp_reset_before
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

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no net on $pin"
    }
    return $net
}

proc center {insts} {
    set xs [lmap inst $insts {[$inst getBBox] xCenter}]
    set ys [lmap inst $insts {[$inst getBBox] yCenter}]
    list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set state [lmap bit {0 1 2} {register_net "u_cfg.u_engine.state_q\[$bit\]"}]
set late [lmap bit {0 1 2} {register_net "u_cfg.u_engine.late_code_q\[$bit\]"}]
set item_valid [register_net u_cfg.u_engine.item_valid_q]
set item_ok [register_net u_cfg.u_engine.item_ok_q]
set done_seen [register_net u_cfg.u_engine.done_seen_q]
set up_previous [register_net u_cfg.u_engine.up_previous_q]
set up_synced [register_net u_cfg.u_engine.u_bridge_up_sync.q]
set busy [register_net u_cfg.u_bridge_ramp.busy_q]
set item_ack [register_net u_update.item_ack]
set fabric_caught [register_net u_catch_fabric_on_ramp.catch2_q]
set ramp_answer_gate [$block findInst u_cfg.u_bridge_ramp.u_answer_gate.u_cell]
set fabric_answer_gate [$block findInst u_cfg.u_bridge_fabric.u_answer_gate.u_cell]
if {$ramp_answer_gate eq "NULL" || $fabric_answer_gate eq "NULL"} {
    error "no answer clock gate"
}

set engine_cells [lmap net [concat $state $late [list $item_valid $item_ok $done_seen]] {register_cell $net}]
set engine_center [center $engine_cells]
set busy_cell [register_cell $busy]
set ramp_center [center [list $busy_cell $ramp_answer_gate]]
set ack_cell [register_cell $item_ack]
set ack_center [center [list $ack_cell]]
set gate_center [center [list $fabric_answer_gate]]
foreach {site point} [list engine $engine_center "ramp half" $ramp_center "update acknowledge" $ack_center \
    "fabric answer gate" $gate_center] {
    puts [format "%s around (%.1f, %.1f) um" $site [um [lindex $point 0]] [um [lindex $point 1]]]
}

# The nets that the old logic drives into the registers that the fix changes.
set late_inputs [lmap net $late {pin_net [register_cell $net] D}]
set valid_next [pin_net [register_cell $item_valid] D]
set ok_next [pin_net [register_cell $item_ok] D]
set state_next_2 [pin_net [register_cell [lindex $state 2]] D]
set complete [pin_net $ramp_answer_gate GATE]
set finish [pin_net $fabric_answer_gate GATE]
set busy_next [pin_net $busy_cell D]
set busy_reset [pin_net $busy_cell RESET_B]
set ack_next [pin_net $ack_cell D]
set ack_reset [pin_net $ack_cell RESET_B]

# SPARES
# The functions that the fix needs, and the spare cells that can serve each, with the pins
# that take each input and the output. Inputs that a function leaves out stay tied low, and
# pins listed together take the same net, so an a21oi or a22oi serves as a NOR2, an a21oi,
# o21ai or a22oi as a NAND2, and an xnor2, nor2, a21oi or nand2 as an inverter.
set functions {
    flop  {{sg13g2_sdfrbpq_1 {} Q}}
    mux   {{sg13g2_mux2_1 {A0 A1 S} X}}
    xnor2 {{sg13g2_xnor2_1 {A B} Y}}
    nor2  {{sg13g2_nor2_1 {A B} Y} {sg13g2_a21oi_1 {{A1 A2} B1} Y} {sg13g2_a22oi_1 {{A1 A2} {B1 B2}} Y}}
    nand2 {{sg13g2_nand2_1 {A B} Y} {sg13g2_a21oi_1 {A1 A2} Y} {sg13g2_o21ai_1 {A1 B1} Y} {sg13g2_a22oi_1 {A1 A2} Y}}
    inv   {{sg13g2_inv_1 {A} Y} {sg13g2_xnor2_1 {A} Y} {sg13g2_nor2_1 {A} Y} {sg13g2_a21oi_1 {B1} Y} {sg13g2_nand2_1 {{A B}} Y}}
    buffer {{sg13g2_buf_2 {A} X} {sg13g2_buf_8 {A} X}}
    tie   {{sg13g2_inv_1 {} Y}}
}

# Free spares, each with its group.
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} continue
    set taken 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set taken 1
        }
    }
    if {!$taken} {
        lappend free_spares [list $inst $group]
    }
}

# Each gate takes the nearest free spare that serves its function, a group that the fix has
# already opened counting as group_penalty nearer, so that the fix keeps to the groups that
# its registers open and leaves the others whole. Each later choice of a function counts as
# choice_penalty farther, so that a cell that serves several functions is kept for them.
set group_penalty [dbu 1000.0]
set choice_penalty [dbu 30.0]
set opened {}
set used {}
proc take_spare {function point} {
    lassign $point px py
    set best {}
    set best_cost 1e30
    set rank 0
    foreach choice [dict get $::functions $function] {
        lassign $choice master pins output
        foreach entry $::free_spares {
            lassign $entry inst group
            if {[[$inst getMaster] getName] ne $master} continue
            set box [$inst getBBox]
            set cost [expr {abs([$box xCenter] - $px) + abs([$box yCenter] - $py) + $rank * $::choice_penalty}]
            if {![dict exists $::opened $group]} {
                set cost [expr {$cost + $::group_penalty}]
            }
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $inst $pins $output $group]
            }
        }
        incr rank
    }
    if {![llength $best]} {
        error "no spare left for $function"
    }
    lassign $best inst pins output group
    set index [lsearch -exact -index 0 $::free_spares $inst]
    set ::free_spares [lreplace $::free_spares $index $index]
    dict set ::opened $group 1
    dict set ::used [$inst getName] "$function [[$inst getMaster] getName]"
    return [list $inst $pins $output]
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

# A gate of the fix near a point: its inputs on the given nets, its output on a new net.
proc make_gate {function inputs name point} {
    lassign [take_spare $function $point] inst pins output
    foreach pin_set $pins net $inputs {
        foreach pin $pin_set {
            connect_pin $inst $pin $net
        }
    }
    return [new_output $inst $output ramp_reset_$name]
}

# CLOCK, RESET AND TIE NETS
# A new register takes a leaf net of the tree of a reference register, with a sink to spare
# under the fanout limit, whose driver lies nearest. A net belongs to the tree of the first
# net above it that no buffer drives, which is the clock port for the ungated clock and the
# reset synchronizer's output for the reset.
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

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc nearest_net {pin reference target} {
    set root [net_root [pin_net $reference $pin]]
    set box [$target getBBox]
    set best NULL
    set best_distance 1e30
    set seen {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "NULL" || [llength [net_loads $net]] >= $::clock_fanout || [net_root $net] ne $root} continue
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

# A constant high near a point: a spare inverter whose input stays on its group's tie-low
# cell. Registers that lose their reset take it on their reset pins.
proc tie_high {name point} {
    lassign [take_spare tie $point] inst pins output
    set driver [net_driver [pin_net $inst A]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        error "[$inst getName] input is not tied low"
    }
    return [new_output $inst $output ramp_reset_$name]
}

# A new register near a point, on the clock and reset of a reference register, or with its
# reset pin tied high where the reference is left out.
proc make_register {name point clock_reference reset_reference} {
    lassign [take_spare flop $point] flop
    set net [new_output $flop Q $name]
    connect_pin $flop CLK [nearest_net CLK $clock_reference $flop]
    if {$reset_reference eq ""} {
        set box [$flop getBBox]
        connect_pin $flop RESET_B [tie_high ${name}_reset [list [$box xCenter] [$box yCenter]]]
    } else {
        connect_pin $flop RESET_B [nearest_net RESET_B $reset_reference $flop]
    }
    lappend ::new_registers $flop
    return $net
}

global_route -start_incremental

# NEW REGISTERS
# The registers come first, one to a group, so that the gates keep to their groups.
set new_registers {}
set engine_flop [register_cell [lindex $state 0]]
set parity [make_register u_cfg.u_engine.parity_q $engine_center $engine_flop $engine_flop]
set record [make_register u_cfg.u_bridge_ramp.record_q $ramp_center $busy_cell ""]
set record_stage1 [make_register u_cfg.u_engine.u_record_sync.stage1_q $engine_center $engine_flop $engine_flop]
set record_synced [make_register u_cfg.u_engine.u_record_sync.q $engine_center $engine_flop $engine_flop]
set fell [make_register u_cfg.u_engine.fell_q $engine_center $engine_flop $engine_flop]

# SYNCHRONOUS CLEARS
# The ramp half's busy flag and the update engine's item acknowledge clear on the clock edge
# instead of at once, so that an item committed at the last edge before a ramp reset is still
# done at the next edge, when the ramp half records it. Each takes its old reset net as an
# input of its next value, and its reset pin goes to a tie-high output.
# The update engine's acknowledge lies far from the rest and opens the group nearest to it.
foreach {cell next reset name point penalty} [list $busy_cell $busy_next $busy_reset busy $ramp_center $group_penalty \
    $ack_cell $ack_next $ack_reset ack $ack_center 0] {
    set group_penalty $penalty
    set kept [make_gate nand2 [list $next $reset] ${name}_kept_n $point]
    connect_pin $cell D [make_gate inv [list $kept] ${name}_next $point]
    connect_pin $cell RESET_B [tie_high ${name}_reset $point]
}
set group_penalty [dbu 1000.0]

# ENGINE PARITY
# parity_q toggles as the item valid rises.
set valid_low [make_gate inv [list $item_valid] valid_low $engine_center]
set raise_n [make_gate nand2 [list $valid_next $valid_low] raise_n $engine_center]
connect_pin [register_cell $parity] D [make_gate xnor2 [list $parity $raise_n] parity_next $engine_center]

# RECORD
# record_q = record_rst_n & (complete ? parity : record_q), on the ramp clock with no reset.
set record_hold [make_gate mux [list $record $parity $complete] record_hold $ramp_center]
set record_kept_n [make_gate nand2 [list $record_hold $fabric_caught] record_kept_n $ramp_center]
connect_pin [register_cell $record] D [make_gate inv [list $record_kept_n] record_next $ramp_center]

# RECORD SYNCHRONIZER
connect_pin [register_cell $record_stage1] D $record
connect_pin [register_cell $record_synced] D $record_stage1
set committed [make_gate xnor2 [list $record_synced $parity] committed $engine_center]

# ANSWER CAPTURE
# answer_capture = WAIT & committed; the item's done flag and the fabric half's answer
# gate take it as well.
lassign $state s0 s1 s2
set low_bits_clear [make_gate nor2 [list $s1 $s0] low_bits_clear $engine_center]
set waiting_n [make_gate nand2 [list $s2 $low_bits_clear] waiting_n $engine_center]
set committed_n [make_gate inv [list $committed] committed_n $engine_center]
set capture [make_gate nor2 [list $waiting_n $committed_n] answer_capture $engine_center]
set ok_low [make_gate nor2 [list $ok_next $capture] ok_low $engine_center]
connect_pin [register_cell $item_ok] D [make_gate inv [list $ok_low] ok_next $engine_center]
set enable_low [make_gate nor2 [list $finish $capture] answer_enable_low $gate_center]
connect_pin $fabric_answer_gate GATE [make_gate inv [list $enable_low] answer_enable $gate_center]

# BRIDGE FALL
set up_previous_low [make_gate inv [list $up_previous] up_previous_low $engine_center]
set fall [make_gate nor2 [list $up_previous_low $up_synced] bridge_fall $engine_center]
set fallen_n [make_gate nor2 [list $fell $fall] fallen_n $engine_center]

# FELL FLAG
# fell_q = packet_open & (fell_q | bridge_fall)
set low_bits_set [make_gate inv [list $low_bits_clear] low_bits_set $engine_center]
set header [make_gate nor2 [list $s2 $low_bits_set] header $engine_center]
connect_pin [register_cell $fell] D [make_gate nor2 [list $header $fallen_n] fell_next $engine_center]

# KEEP
# keep = bridge_fall & finished, finished = s2 & (s1 | s0 | done_seen_q | committed)
set idle_wait [make_gate nor2 [list $done_seen $committed] idle_wait $engine_center]
set item_finished [make_gate nand2 [list $low_bits_clear $idle_wait] item_finished $engine_center]
set item_unfinished [make_gate inv [list $item_finished] item_unfinished $engine_center]
set fall_late_n [make_gate nand2 [list $fall $s2] fall_late_n $engine_center]
set keep [make_gate nor2 [list $fall_late_n $item_unfinished] keep $engine_center]

# FORCE
# force = NEXT & (fell_q | bridge_fall) & ~last_item & ~late_code_q[2], with NEXT = 110
# and last_item = state_next[2] at NEXT.
set next_low [make_gate nor2 [list $s0 $state_next_2] next_low $engine_center]
set fallen_fresh [make_gate nor2 [list [lindex $late 2] $fallen_n] fallen_fresh $engine_center]
set next_high_n [make_gate nand2 [list $s2 $s1] next_high_n $engine_center]
set force_n [make_gate nand2 [list $next_low $fallen_fresh] force_n $engine_center]
set force [make_gate nor2 [list $force_n $next_high_n] force $engine_center]

# LATE CODE
# late_code_q[b] = force | (keep ? late_code_q[b] : old input) for bits 1 and 2, and bit 0
# clears on force. Where keep holds, bit 0's old input is already its value.
foreach bit {1 2} {
    set net [lindex $late $bit]
    set held [make_gate mux [list [lindex $late_inputs $bit] $net $keep] late${bit}_held $engine_center]
    set low [make_gate nor2 [list $force $held] late${bit}_low $engine_center]
    connect_pin [register_cell $net] D [make_gate inv [list $low] late${bit}_next $engine_center]
}
set late0_low [make_gate inv [list [lindex $late_inputs 0]] late0_low $engine_center]
connect_pin [register_cell [lindex $late 0]] D [make_gate nor2 [list $force $late0_low] late0_next $engine_center]

# SCAN
# Each new register joins the chain of a register on its own clock leaf, after it: it shifts
# from that register's output with its scan enable, and the register that followed shifts
# from the new one. The chain list is written again.
set chains {}
set chain_file [open $build_dir/scan_chains.txt r]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set headers {}
foreach line $chain_lines {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set headers $chain $line
        dict set chains $chain {}
        continue
    }
    if {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
set scan_joins {}
foreach flop $new_registers {
    set chain_of {}
    dict for {chain order} $chains {
        foreach name $order {
            dict set chain_of $name $chain
        }
    }
    set clock [pin_net $flop CLK]
    set root [net_root $clock]
    set box [$flop getBBox]
    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$inst eq $flop || ![dict exists $chain_of $name]} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {$leaf eq "NULL" || [net_root $leaf] ne $root} continue
        set order [dict get $chains [dict get $chain_of $name]]
        if {[lsearch -exact $order $name] == [llength $order] - 1} continue
        set ibox [$inst getBBox]
        set distance [expr {abs([$ibox xCenter] - [$box xCenter]) + abs([$ibox yCenter] - [$box yCenter])}]
        # A register on the new one's own leaf comes first, because the shift path between
        # them then sees no skew.
        if {$leaf ne $clock} {
            set distance [expr {$distance + [dbu 1000.0]}]
        }
        lappend candidates [list $inst $distance]
    }

    # Hold repair may have put delay cells on the link, so the new register takes the link as
    # it reaches the next register, delay cells included. A link through other cells is left.
    set scan_before NULL
    foreach candidate [lsort -real -index 1 $candidates] {
        set inst [lindex $candidate 0]
        set before_name [$inst getName]
        set chain [dict get $chain_of $before_name]
        set order [dict get $chains $chain]
        set position [lsearch -exact $order $before_name]
        set scan_after [$block findInst [lindex $order [expr {$position + 1}]]]
        set link [pin_net $scan_after SCD]
        set source $link
        for {set step 0} {$step < 10} {incr step} {
            set driver [net_driver $source]
            if {$driver eq "NULL" || $driver eq $inst} break
            if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} break
            set source [[$driver findITerm A] getNet]
        }
        if {$source eq [[$inst findITerm Q] getNet]} {
            set scan_before $inst
            break
        }
    }
    if {$scan_before eq "NULL"} {
        error "no register of a chain on the tree of [$clock getName] to follow"
    }
    connect_pin $flop SCD $link
    set enable [pin_net $scan_before SCE]
    if {[llength [net_loads $enable]] >= $clock_fanout} {
        set enable [nearest_net SCE $scan_before $flop]
    }
    connect_pin $flop SCE $enable
    connect_pin $scan_after SCD [pin_net $flop Q]
    dict set chains $chain [linsert $order [expr {$position + 1}] [$flop getName]]
    lappend scan_joins "[$flop getName] ([[[$flop findITerm Q] getNet] getName]) in chain $chain after $before_name,\
        before [$scan_after getName]"
    puts "scan: [lindex $scan_joins end]"
}
set scan_file [open $build_dir/scan_chains.txt w]
dict for {chain order} $chains {
    lassign [dict get $headers $chain] - number clock scan_in scan_out
    puts $scan_file "chain $number $clock $scan_in $scan_out [llength $order]"
    foreach name $order {
        puts $scan_file "  $name"
    }
}
close $scan_file

# FANOUT
# A net that the fix loads beyond the kit's fanout limit of 8 gets a spare buffer near its
# driver, which takes the fix's pins and the existing loads nearest to it until both nets
# keep to the limit.
set buffered {}
set touched {}
foreach name [dict keys $used] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal]} continue
        dict set touched [$net getName] $net
    }
}
foreach flop $new_registers {
    foreach pin {CLK RESET_B} {
        dict unset touched [[pin_net $flop $pin] getName]
    }
}
dict for {name net} $touched {
    set loads [net_loads $net]
    if {[llength $loads] <= $clock_fanout} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} continue
    set dbox [$driver getBBox]
    lassign [take_spare buffer [list [$dbox xCenter] [$dbox yCenter]]] buffer
    set box [$buffer getBBox]
    set ranked {}
    set own 0
    foreach iterm $loads {
        set inst [$iterm getInst]
        set distance [expr {abs([[$inst getBBox] xCenter] - [$box xCenter]) + abs([[$inst getBBox] yCenter] - [$box yCenter])}]
        if {[dict exists $used [$inst getName]] && [$inst getName] ne [$buffer getName]} {
            set distance -1
            incr own
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            set distance 1e12
        }
        lappend ranked [list $iterm $distance]
    }
    set moving [expr {max([llength $loads] + 1 - $clock_fanout, $own)}]
    set branch [new_output $buffer X "${name}_ramp_reset"]
    connect_pin $buffer A $net
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$moving - 1}]] {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $branch
    }
    lappend buffered [format "%s: %d loads, %d moved behind %s" $name [llength $loads] $moving [$buffer getName]]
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
set drc_report $reports/ramp_reset_drc.rpt
detailed_route -bottom_routing_layer [lindex $routing_layers 0] -top_routing_layer [lindex $routing_layers end] \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1
set markers [open $drc_report r]
set router_violations [regexp -all -line {^\s*violation type} [read $markers]]
close $markers
set antenna_count [check_antennas -report_file $reports/ramp_reset_antennas.rpt]
puts "router violations: $router_violations, antenna violations: $antenna_count"

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set unexpected {}
foreach kind {added resized moved removed} {
    dict for {name master} [dict get $changes $kind] {
        lappend unexpected "$kind $name"
    }
}
set file [open $reports/ramp_reset.rpt w]
foreach {site point} [list engine $engine_center "ramp half" $ramp_center "update acknowledge" $ack_center \
    "fabric answer gate" $gate_center] {
    puts $file [format "%s around (%.1f, %.1f) um" $site [um [lindex $point 0]] [um [lindex $point 1]]]
}
puts $file "spares used: [dict size $used], from [dict size $opened] groups"
foreach name [lsort [dict keys $used]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] getName
    }]
    puts $file [format "  %-14s %-24s (%7.1f, %7.1f) um, drives %s" $name [dict get $used $name] \
        [um [$box xMin]] [um [$box yMin]] [join $outputs]]
}
puts $file "scan:"
foreach line $scan_joins {
    puts $file "  $line"
}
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
    error "ramp reset: $router_violations router violations, $antenna_count antenna violations,\
        [llength $unexpected] cells added, changed or moved"
}

# SPARE CELL LIST
write_spare_list $build_dir/spare_cells.txt ramp_reset

# FINAL DATABASE
save_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
read_extracted_parasitics final
read_sdc $func_sdc
report_stage_timing final
set file [open $reports/ramp_reset.rpt r]
puts [read $file]
close $file
