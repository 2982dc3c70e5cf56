source flow/common.tcl

open_stage 2_scan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, fed from the transceiver's TopMetal2.
# The keep-out's obstructions cut every layer of the grid, and its rows are gone, so no
# rail or strap is drawn there. The rails rise to TopMetal1 directly: Metal5 straps between
# them, parallel to the rails, left pdngen unable to close its channels (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4 and most reach only the lower third of the
# macro, so dense Metal5 straps cross the whole macro and meet them in either orientation.
# The grid keeps to the macro's outline: with the 40 um placement halo as its margin, the
# grids of neighbouring SRAMs cut each other's straps short of their pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_pins]} {
    error "[llength $open_pins] supply pins on no net, such as [lrange $open_pins 0 4]"
}

save_stage 3_pdn
