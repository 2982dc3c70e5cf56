name,figure,value
tomato_clm,bench_edges_per_cycle,8
tomato_clm,bench_update_deadline_cycles,51
tomato_clm,cell_area_um2,900746
tomato_clm,core_area_um2,2.93112e+06
tomato_clm,die_area_um2,2.98423e+06
tomato_clm,excepted_endpoints,11928
tomato_clm,exceptions,9
tomato_clm,hold_slack_ns,0.04445
tomato_clm,max_delays_ns,47.272
tomato_clm,period_ns,7.272
tomato_clm,power_mw,37.3857
tomato_clm,setup_slack_ns,0.702189
tomato_clm,synth_cells,43479
tomato_clm,timed_endpoints,39367
tomato_clm,wire_length_um,2.85756e+06
