set clm_mode shift
set scan_level 1

set ramp_period 40.0
set fabric_period 40.0
set ramp_setup_uncertainty 1.2
set fabric_setup_uncertainty 1.2

set timestamp_input 12.0
set control_word_output 12.0
set sequencer_input 12.0
set east_ramp_output 12.0
set packet_input 12.0
set packet_output 12.0
set scan_budget 12.0

source constraints/tomato_clm.sdc
