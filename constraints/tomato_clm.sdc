source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_ramp -period $ramp_period [get_ports clk_ramp]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup $ramp_setup_uncertainty [get_clocks clk_ramp]
set_clock_uncertainty -setup $fabric_setup_uncertainty [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_ramp clk_fabric}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_ramp clk_fabric}]
}

# MODE
# Scan mode is held by the tester: 0 in func, 1 in shift.
set_case_analysis $scan_level [get_ports scan_mode]
# Scan enable is held with it, so func times the capture paths and shift the chains.
set_case_analysis $scan_level [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CLK_RAMP: TIMESTAMPS AND CONTROL WORD, WEST EDGE
set ramp_io [at_mean_arrival clk_ramp]
set timestamp_ports [get_ports {ts_time[*] ts_valid[*]}]
set_input_delay {*}$ramp_io -max $timestamp_input $timestamp_ports
set_input_delay {*}$ramp_io -min 0.0 $timestamp_ports
set_output_delay {*}$ramp_io -max $control_word_output [get_ports {pll_fcw[*]}]
set_output_delay {*}$ramp_io -min 0.0 [get_ports {pll_fcw[*]}]

# CLK_RAMP: SEQUENCER AND ALARMS, EAST EDGE
set sequencer_ports [get_ports {seq_chirp_start seq_profile[*]}]
set_input_delay {*}$ramp_io -max $sequencer_input $sequencer_ports
set_input_delay {*}$ramp_io -min 0.0 $sequencer_ports
set status_ports [get_ports {seq_update_busy alarm_limit alarm_update}]
set_output_delay {*}$ramp_io -max $east_ramp_output $status_ports
set_output_delay {*}$ramp_io -min 0.0 $status_ports

# CLK_FABRIC: PACKET STREAM, EAST EDGE
set fabric_io [at_mean_arrival clk_fabric]
set packet_inputs [get_ports {cfg_in_data[*] cfg_in_valid cfg_out_ready}]
set_input_delay {*}$fabric_io -max $packet_input $packet_inputs
set_input_delay {*}$fabric_io -min 0.0 $packet_inputs
set packet_outputs [get_ports {cfg_in_ready cfg_out_data[*] cfg_out_valid}]
set_output_delay {*}$fabric_io -max $packet_output $packet_outputs
set_output_delay {*}$fabric_io -min 0.0 $packet_outputs

# SCAN, EAST EDGE
# Chains 0 to 6 shift on clk_ramp and chain 7 on clk_fabric. Each scan_out is gated by
# scan_mode, so it is constant in func.
if {$clm_mode eq "shift"} {
    set ramp_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay {*}$ramp_io -max $scan_budget $ramp_scan_inputs
    set_input_delay {*}$ramp_io -min 0.0 $ramp_scan_inputs
    set ramp_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_output_delay {*}$ramp_io -max $scan_budget $ramp_scan_outputs
    set_output_delay {*}$ramp_io -min 0.0 $ramp_scan_outputs
    set_input_delay {*}$fabric_io -max $scan_budget [get_ports {scan_in[7]}]
    set_input_delay {*}$fabric_io -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$fabric_io -max $scan_budget [get_ports {scan_out[7]}]
    set_output_delay {*}$fabric_io -min 0.0 [get_ports {scan_out[7]}]
} else {
    # In func the scan inputs reach only the flops' scan data pins, which scan_en holds off,
    # so the tester keeps them low.
    set_case_analysis 0 [get_ports {scan_in[*]}]
}

# RESETS
# rst_ramp_n and rst_fabric_n are asynchronous and reach the reset synchronizers' catch
# stages. In shift the scan_mode bypass also carries them to every flop's reset and, through
# the gating that drops writes while the bridge's ramp half is in reset, to the data and
# enable pins of the configuration and unit registers, which scan_en holds off while the
# chains shift. The bound keeps the assertion inside one ramp period at every one of them.
set reset_ports [get_ports {rst_ramp_n rst_fabric_n}]
set_max_delay $ramp_period -ignore_clock_latency -from $reset_ports
# Removal from the raw reset pin is not a timed event, because the synchronizers release it.
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# The configuration bridge carries a 4-phase request and acknowledge through two-flop
# synchronizers, and its payload is held until the synchronized request qualifies it. The
# bound keeps every payload bit and the request within one ramp period of each other, so the
# payload is settled before the second synchronizer stage can release it. The held reset of
# the bridge's fabric half, which clears the ramp half's catch stages, crosses under the same
# bound.
set_max_delay $ramp_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_ramp]
# Hold across the asynchronous crossing is not a timed event.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_ramp]

# The acknowledge and the read data held with it cross back under the same bound.
set_max_delay $ramp_period -ignore_clock_latency -from [get_clocks clk_ramp] -to [get_clocks clk_fabric]
# Hold across the asynchronous crossing is not a timed event.
set_false_path -hold -from [get_clocks clk_ramp] -to [get_clocks clk_fabric]
