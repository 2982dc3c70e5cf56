name,figure,value
tomato_clm,bench_edges_per_cycle,8
tomato_clm,bench_update_deadline_cycles,51
tomato_clm,cell_area_um2,882811
tomato_clm,core_area_um2,2.93112e+06
tomato_clm,die_area_um2,2.98423e+06
tomato_clm,excepted_endpoints,13056
tomato_clm,exceptions,9
tomato_clm,hold_slack_ns,0.08723
tomato_clm,max_delays_ns,47.272
tomato_clm,period_ns,7.272
tomato_clm,power_mw,36.627
tomato_clm,setup_slack_ns,0.75192
tomato_clm,synth_cells,43343
tomato_clm,timed_endpoints,39407
tomato_clm,wire_length_um,2.7966e+06
tomato_clm_c3,bench_edges_per_cycle,8
tomato_clm_c3,bench_update_deadline_cycles,51
tomato_clm_c3,cell_area_um2,961229
tomato_clm_c3,core_area_um2,3.09824e+06
tomato_clm_c3,die_area_um2,3.15283e+06
tomato_clm_c3,excepted_endpoints,14254
tomato_clm_c3,exceptions,9
tomato_clm_c3,hold_slack_ns,0.086215
tomato_clm_c3,max_delays_ns,47.272
tomato_clm_c3,period_ns,7.272
tomato_clm_c3,power_mw,39.3664
tomato_clm_c3,setup_slack_ns,0.810779
tomato_clm_c3,synth_cells,47100
tomato_clm_c3,timed_endpoints,42852
tomato_clm_c3,wire_length_um,3.04702e+06
tomato_clm_c3_held_start,bench_edges_per_cycle,8
tomato_clm_c3_held_start,bench_update_deadline_cycles,51
tomato_clm_c3_held_start,cell_area_um2,979373
tomato_clm_c3_held_start,core_area_um2,3.09824e+06
tomato_clm_c3_held_start,die_area_um2,3.15283e+06
tomato_clm_c3_held_start,excepted_endpoints,14256
tomato_clm_c3_held_start,exceptions,9
tomato_clm_c3_held_start,hold_slack_ns,0.08629
tomato_clm_c3_held_start,max_delays_ns,47.272
tomato_clm_c3_held_start,period_ns,7.272
tomato_clm_c3_held_start,power_mw,39.3805
tomato_clm_c3_held_start,setup_slack_ns,0.810957
tomato_clm_c3_held_start,synth_cells,47135
tomato_clm_c3_held_start,timed_endpoints,42858
tomato_clm_c3_held_start,wire_length_um,3.06284e+06
tomato_clm_c3_item_record,bench_edges_per_cycle,8
tomato_clm_c3_item_record,bench_update_deadline_cycles,51
tomato_clm_c3_item_record,cell_area_um2,979373
tomato_clm_c3_item_record,core_area_um2,3.09824e+06
tomato_clm_c3_item_record,die_area_um2,3.15283e+06
tomato_clm_c3_item_record,excepted_endpoints,14270
tomato_clm_c3_item_record,exceptions,9
tomato_clm_c3_item_record,hold_slack_ns,0.086325
tomato_clm_c3_item_record,max_delays_ns,47.272
tomato_clm_c3_item_record,period_ns,7.272
tomato_clm_c3_item_record,power_mw,39.4617
tomato_clm_c3_item_record,setup_slack_ns,0.811007
tomato_clm_c3_item_record,synth_cells,47291
tomato_clm_c3_item_record,timed_endpoints,42882
tomato_clm_c3_item_record,wire_length_um,3.07983e+06
tomato_clm_c3_ramp_reset,bench_edges_per_cycle,8
tomato_clm_c3_ramp_reset,bench_update_deadline_cycles,51
tomato_clm_c3_ramp_reset,cell_area_um2,979373
tomato_clm_c3_ramp_reset,core_area_um2,3.09824e+06
tomato_clm_c3_ramp_reset,die_area_um2,3.15283e+06
tomato_clm_c3_ramp_reset,excepted_endpoints,14270
tomato_clm_c3_ramp_reset,exceptions,9
tomato_clm_c3_ramp_reset,hold_slack_ns,0.086325
tomato_clm_c3_ramp_reset,max_delays_ns,47.272
tomato_clm_c3_ramp_reset,period_ns,7.272
tomato_clm_c3_ramp_reset,power_mw,39.4611
tomato_clm_c3_ramp_reset,setup_slack_ns,0.811007
tomato_clm_c3_ramp_reset,synth_cells,47309
tomato_clm_c3_ramp_reset,timed_endpoints,42882
tomato_clm_c3_ramp_reset,wire_length_um,3.07897e+06
tomato_clm_c3_spares,bench_edges_per_cycle,8
tomato_clm_c3_spares,bench_update_deadline_cycles,51
tomato_clm_c3_spares,cell_area_um2,979373
tomato_clm_c3_spares,core_area_um2,3.09824e+06
tomato_clm_c3_spares,die_area_um2,3.15283e+06
tomato_clm_c3_spares,excepted_endpoints,14254
tomato_clm_c3_spares,exceptions,9
tomato_clm_c3_spares,hold_slack_ns,0.086268
tomato_clm_c3_spares,max_delays_ns,47.272
tomato_clm_c3_spares,period_ns,7.272
tomato_clm_c3_spares,power_mw,39.3729
tomato_clm_c3_spares,setup_slack_ns,0.810857
tomato_clm_c3_spares,synth_cells,47100
tomato_clm_c3_spares,timed_endpoints,42852
tomato_clm_c3_spares,wire_length_um,3.06051e+06
tomato_clm_held_start,bench_edges_per_cycle,8
tomato_clm_held_start,bench_update_deadline_cycles,51
tomato_clm_held_start,cell_area_um2,900274
tomato_clm_held_start,core_area_um2,2.93112e+06
tomato_clm_held_start,die_area_um2,2.98423e+06
tomato_clm_held_start,excepted_endpoints,13058
tomato_clm_held_start,exceptions,9
tomato_clm_held_start,hold_slack_ns,0.087237
tomato_clm_held_start,max_delays_ns,47.272
tomato_clm_held_start,period_ns,7.272
tomato_clm_held_start,power_mw,36.6421
tomato_clm_held_start,setup_slack_ns,0.75169
tomato_clm_held_start,synth_cells,43589
tomato_clm_held_start,timed_endpoints,39413
tomato_clm_held_start,wire_length_um,2.81084e+06
tomato_clm_item_record,bench_edges_per_cycle,8
tomato_clm_item_record,bench_update_deadline_cycles,51
tomato_clm_item_record,cell_area_um2,900274
tomato_clm_item_record,core_area_um2,2.93112e+06
tomato_clm_item_record,die_area_um2,2.98423e+06
tomato_clm_item_record,excepted_endpoints,13072
tomato_clm_item_record,exceptions,9
tomato_clm_item_record,hold_slack_ns,0.08729
tomato_clm_item_record,max_delays_ns,47.272
tomato_clm_item_record,period_ns,7.272
tomato_clm_item_record,power_mw,36.7335
tomato_clm_item_record,setup_slack_ns,0.751327
tomato_clm_item_record,synth_cells,43498
tomato_clm_item_record,timed_endpoints,39437
tomato_clm_item_record,wire_length_um,2.82575e+06
tomato_clm_ramp_reset,bench_edges_per_cycle,8
tomato_clm_ramp_reset,bench_update_deadline_cycles,51
tomato_clm_ramp_reset,cell_area_um2,900274
tomato_clm_ramp_reset,core_area_um2,2.93112e+06
tomato_clm_ramp_reset,die_area_um2,2.98423e+06
tomato_clm_ramp_reset,excepted_endpoints,13072
tomato_clm_ramp_reset,exceptions,9
tomato_clm_ramp_reset,hold_slack_ns,0.08729
tomato_clm_ramp_reset,max_delays_ns,47.272
tomato_clm_ramp_reset,period_ns,7.272
tomato_clm_ramp_reset,power_mw,36.7324
tomato_clm_ramp_reset,setup_slack_ns,0.751358
tomato_clm_ramp_reset,synth_cells,43567
tomato_clm_ramp_reset,timed_endpoints,39437
tomato_clm_ramp_reset,wire_length_um,2.82514e+06
tomato_clm_spares,bench_edges_per_cycle,8
tomato_clm_spares,bench_update_deadline_cycles,51
tomato_clm_spares,cell_area_um2,900274
tomato_clm_spares,core_area_um2,2.93112e+06
tomato_clm_spares,die_area_um2,2.98423e+06
tomato_clm_spares,excepted_endpoints,13056
tomato_clm_spares,exceptions,9
tomato_clm_spares,hold_slack_ns,0.087231
tomato_clm_spares,max_delays_ns,47.272
tomato_clm_spares,period_ns,7.272
tomato_clm_spares,power_mw,36.6338
tomato_clm_spares,setup_slack_ns,0.751704
tomato_clm_spares,synth_cells,43343
tomato_clm_spares,timed_endpoints,39407
tomato_clm_spares,wire_length_um,2.80962e+06
