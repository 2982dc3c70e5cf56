set clm_mode func
set scan_level 0

set ramp_period 7.272
set fabric_period 20.0
set ramp_setup_uncertainty 0.22
set fabric_setup_uncertainty 0.6

set timestamp_input 3.3
set control_word_output 2.9
set sequencer_input 4.0
set east_ramp_output 3.6
set packet_input 10.0
set packet_output 10.0

source constraints/tomato_clm.sdc
