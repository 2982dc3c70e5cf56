# CLK_RAMP DISTRIBUTION
set clock_leaf_upsize_span 400          ;# um, half the perimeter of a tap leaf's registers
set clock_route_target 1.52             ;# ns, late mean arrival of the ends on global-route wires
set clock_route_sram_lead 0.10          ;# ns, SRAM clock ahead of its registers on global-route wires

# ROUTED CLOCK TARGETS
set clock_skew_limit 0.234
set clock_ramp_mean_limit 1.47
set sram_clock_routed_lead 0.008
