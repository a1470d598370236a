# CLOCKS

create_clock -name clk_core -period 9.98 [get_ports clk_core]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVE AND LOAD

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# CLK_CORE PORTS

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# rst_n is timed like the hits because its release sets the window frame.
set west_inputs [get_ports {rst_n hit_valid[*] hit_data[*] l1a_valid l1a_bx[*]}]
set_input_delay {*}$core -max 4.0 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs

set trigger_outputs [get_ports {trig_valid trig_word[*]}]
set_output_delay {*}$core -max 4.5 $trigger_outputs
set_output_delay {*}$core -min 0.0 $trigger_outputs

set readout_outputs [get_ports {ro_valid ro_last ro_data[*]}]
set_output_delay {*}$core -max 5.0 $readout_outputs
set_output_delay {*}$core -min 0.0 $readout_outputs

# Scan ports carry no data in this mode. They keep the shift mode's share of
# the period (16 ns of 40) so that no port is left without a delay.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 4.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# scan_en and test_mode are left free and timed like the scan ports, so that
# repair buffers the enable tree and sees the bypass paths. The sign-off modes
# hold both by case analysis.
set_input_delay {*}$core -max 4.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# PCLK PORTS

set apb [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 18.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 18.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

set_input_delay {*}$apb -max 16.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 16.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# ASYNCHRONOUS INPUTS

# presetn is asserted at any time and released through the pclk reset
# synchronizer, so its paths get a bound in place of a port budget.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer gives the reset its hold margin, not the port.
set_false_path -hold -from [get_ports presetn]
# The placement checks want every input under a clock. The bound above still
# decides these paths, so the delay only names the clock.
set_input_delay 0.0 -clock pclk [get_ports presetn]

# CROSSINGS

# The bridge and the register file meet through a request and acknowledge
# handshake with synchronizers on each side, so each crossing is bounded
# instead of timed. This also covers the raw rst_n into the pclk reset flag.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# The two clocks are asynchronous, so hold across them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
