# OUTPUT HOLD FOR THE HAND-OFF
# The hand-off constraints give the output delays as numbers, so the chip's
# timing of an output gets none of the common-path credit that the reference
# register gives here, up to 0.09 ns at the fast corner (runs 50, 52 and
# 65). The flow's extraction also reads output hold up to 0.015 ns more
# optimistic than sign-off's (run 65). The ECO repairs hold at the outputs
# against a minimum output delay of -0.09 ns, which with its hold margin of
# 0.03 ns covers both, and sign-off keeps the delays of the functional
# constraints. With -0.06 ns the hand-off views read -0.006 ns of hold at
# trig_word[0] on run 65's first layout.

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set_output_delay {*}$core -min -0.09 [get_ports {trig_valid trig_word[*] ro_valid ro_last ro_data[*]}]
set_output_delay {*}$core -min -0.09 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set apb [at_mean_arrival pclk]
set_output_delay {*}$apb -min -0.09 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
