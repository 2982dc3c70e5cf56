set eco_name item_record
source eco/spare_logic.tcl
open_base

# REGISTERS OF THE FIX
set parity [register_net u_cfg.u_engine.parity_q]
set raise_n [$block findNet ramp_reset_raise_n]
set committed_n [$block findNet ramp_reset_committed_n]
if {$raise_n eq "NULL" || $committed_n eq "NULL"} {
    error "no parity logic of the ramp-reset change"
}
set parity_gate [net_driver [pin_net [register_cell $parity] D]]
set raise_pin {}
foreach iterm [$parity_gate getITerms] {
    if {[$iterm getNet] eq $raise_n} {
        set raise_pin [[$iterm getMTerm] getName]
    }
}
if {$raise_pin eq ""} {
    error "the parity gate [$parity_gate getName] does not take the item raise"
}
set engine_center [center [list [register_cell $parity] $parity_gate]]
puts [format "parity around (%.1f, %.1f) um" [um [lindex $engine_center 0]] [um [lindex $engine_center 1]]]

find_free_spares 1
global_route -start_incremental
set new_registers {}

# ENGINE PARITY
# A raised item takes the complement of the synchronized record, which is the parity toggled
# only where the record still equals it: parity_q ^ (raise & committed).
set toggle [make_gate nor2 [list $raise_n $committed_n] toggle $engine_center]
connect_pin $parity_gate $raise_pin [make_gate inv [list $toggle] toggle_n $engine_center]

set buffered [buffer_fanout]
lassign [route_changes] router_violations antenna_count

# CHANGES
set changes [compare_cells $cells_before [cell_states]]
set unexpected [unexpected_changes $changes]
set file [open $reports/item_record.rpt w]
puts $file [format "parity around (%.1f, %.1f) um" [um [lindex $engine_center 0]] [um [lindex $engine_center 1]]]
report_spares_used $file
report_layout $file $changes $buffered $router_violations $antenna_count $unexpected
close $file

save_change $router_violations $antenna_count $unexpected
