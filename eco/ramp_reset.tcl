set eco_name ramp_reset
source eco/spare_logic.tcl
open_base

# REGISTERS OF THE FIX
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

find_free_spares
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

set buffered [buffer_fanout]
lassign [route_changes] router_violations antenna_count

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set unexpected [unexpected_changes $changes]
set file [open $reports/ramp_reset.rpt w]
foreach {site point} [list engine $engine_center "ramp half" $ramp_center "update acknowledge" $ack_center \
    "fabric answer gate" $gate_center] {
    puts $file [format "%s around (%.1f, %.1f) um" $site [um [lindex $point 0]] [um [lindex $point 1]]]
}
report_spares_used $file
puts $file "scan:"
foreach line $scan_joins {
    puts $file "  $line"
}
report_layout $file $changes $buffered $router_violations $antenna_count $unexpected
close $file

save_change $router_violations $antenna_count $unexpected
