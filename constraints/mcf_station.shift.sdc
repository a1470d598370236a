# CLOCKS

# Scan shift runs at 25 MHz.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE

# Shift mode holds the scan enable and the reset bypass on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PARTITION PORTS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Every port is registered on both sides of the boundary, and the top's strip
# wires take up to 6.0 ns of the period on either side.
set west_inputs [get_ports {rst_core_n lane_valid[*] lane_data[*] win_start win_number[*] cfg_threshold[*] scan_in[*]}]
set_input_delay {*}$core -max 6.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

set east_inputs [get_ports {replay_req replay_window[*] replay_crossing[*] replay_credit}]
set_input_delay {*}$core -max 6.0 $east_inputs
set_input_delay {*}$core -min 0.0 $east_inputs

set east_outputs [get_ports {rec_valid rec_first rec_data[*] replay_valid replay_data[*] replay_done replay_truncated replay_overflow slot_ovf_inc[*] list_ovf_inc[*] scan_out[*]}]
set_output_delay {*}$core -max 6.0 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs
