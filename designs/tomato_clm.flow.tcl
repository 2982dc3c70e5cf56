# ROUTED CLOCK TARGETS
# Report limits only: the layout is that of release 1.1.
set clock_skew_limit 0.254
set clock_ramp_mean_limit 1.5
set sram_clock_routed_lead 0.001
