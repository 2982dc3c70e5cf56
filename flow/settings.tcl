# CELLS
# Repairs use neither latches, three-state cells nor the clock gate without a test enable.
set layout_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebuf* sg13g2_einv*}

# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.4                    ;# width over height
set least_width 1800.0                  ;# both correction banks east of the keep-out
set core_margin_x 7.68                  ;# die edge to core edge, 16 sites
set core_margin_y 7.56                  ;# two rows
set keepout_width_share 0.30
set keepout_height_share 0.35
set macro_halo 40.0
set macro_gap 40.0
set read_band_rows 6                    ;# rows beyond an SRAM's halo for its read registers, also between facing halos

# PINS
set pin_layer Metal3
set pin_edge_clearance 20.0             ;# from the keep-out, the corners and the captures

# TRACKS
# The cells sit on a 0.48 um site and 3.78 um rows, so every routing layer gets a
# 0.48 x 0.42 um grid in place of the technology's alternating pitches.
set track_x_pitch 0.48
set track_y_pitch 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# POWER GRID
set rail_width 0.44
set strap_tm1_width 5.0
set strap_tm1_pitch 100.8
set sram_strap_width 2.2
set sram_strap_pitch 10.08

# SCAN
set scan_chains_ramp 7                  ;# scan_in[0] to scan_in[6]; scan_in[7] is on clk_fabric
set scan_bin_width 40.0                 ;# column width of the serpentine order

# PLACEMENT
set placement_density 0.62
set moment_density 75                   ;# percent, over the moment network's region

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives at most 8 sinks.
set clock_fanout 8
set clock_skew_limit 0.30               ;# ns, register arrivals of one clock after routing
set clock_ramp_mean_limit 0             ;# ns, clk_ramp's mean arrival at the slow corner, 0 for none
set sram_clock_routed_lead 0.0          ;# ns, least SRAM clock lead after routing, each corner

# CLK_RAMP DISTRIBUTION
set clock_trunk_layers Metal4-Metal5
set clock_tap_columns 4
set clock_tap_rows 3
set clock_trunk_buffer sg13g2_buf_16    ;# root, trunk, column drivers, taps and gate roots
set clock_trunk_fanout 6
set clock_column_fanout 8
set clock_tap_registers 448             ;# eight branches of seven leaves
set clock_large_gate 96                 ;# registers behind a gate that hangs on a trunk buffer
set clock_gate_roots 2                  ;# root buffers a gate may drive, for up to 1,024 registers
# Registers below a tap see every edge and arrive early, so their leaves and branches are
# small. Those behind a gate see few edges and set the insertion delay, so theirs are large.
set clock_leaf_buffer sg13g2_buf_4
set clock_branch_buffer sg13g2_buf_8
set clock_gated_leaf_buffer sg13g2_buf_8
set clock_gated_branch_buffer sg13g2_buf_16
set clock_sram_buffer sg13g2_buf_8
set clock_pad_buffer sg13g2_buf_1
set clock_pad_delay 0.12                ;# ns, one pad buffer at the slow corner
set clock_pad_trim_buffers {sg13g2_buf_2}
set clock_balance_rounds 4
set sram_clock_lead 0.08                ;# ns, SRAM clock ahead of its registers at the slow corner
set sram_clock_least_lead 0.05
set clock_sram_trim_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
# A design may turn these on in its own settings (below); both are off here. Once setup is
# repaired on global-route wires, tap leaves whose registers span more than
# clock_leaf_upsize_span (um, half the box's perimeter) take sg13g2_buf_8, and the ends are
# balanced again to clock_route_target (ns, mean late arrival at the slow corner), or to the
# latest end without a pad if that is earlier. The SRAM clocks are then set and trimmed
# again to lead their registers by clock_route_sram_lead.
set clock_leaf_upsize_span 0
set clock_route_target 0
set clock_route_sram_lead $sram_clock_lead

# CLK_FABRIC TREE
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15                   ;# ns, about 2% of the ramp period

# TIMING REPAIR
# The estimates read hold at the SRAM data inputs about 0.1 ns better than extraction does
# at the fast corner, so hold is repaired to 0.15 ns.
set setup_margin 0.05
set hold_margin 0.15

# GLOBAL ROUTE
# Metal1 and Metal2 carry most pin access, so they keep the most room for the detailed router.
set route_adjustments {Metal1 0.65 Metal2 0.60 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent below the antenna ratio limits

# FINISH
# Plain fill only: the decap cells break Metal1 spacing.
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_scales {slow 1.12 fast 0.88}   ;# capacitance, the spread of the kit's other rule sets

# ECO
# The ECO repairs on extracted parasitics, but the nets that it changes are timed on
# estimates until its own extraction. On release 1.0's routed database (run r12) the placement
# estimates read hold at the SRAM inputs 0.10 ns better than extraction at the fast corner
# (95th percentile of the ends under 0.3 ns, 0.14 ns at most), and at flop inputs 0.04 ns
# better, so hold is repaired to 0.10 ns at the SRAM inputs and to 0.05 ns elsewhere.
set eco_hold_margin 0.05
set eco_sram_hold_margin 0.10
set eco_delay_cell sg13g2_dlygate4sd1_1   ;# for the ends that hold repair leaves

# DESIGN SETTINGS
# A design may change the settings above in designs/TOP.flow.tcl. tomato_clm's sets only
# the limits of its routed clock report, so its layout stays that of release 1.1.
set design_settings designs/$::env(DESIGN_TOP).flow.tcl
if {[file exists $design_settings]} {
    source $design_settings
}
