# SCAN CELLS
# Every flop of the library has a reset pin, so each plain flop has a mux-D
# twin with the same reset and outputs.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_data_pin   SCD
set scan_enable_pin SCE
set lockup_cell     sg13g2_dllrq_1

# CLOCK GATES
set clock_gate_cell     sg13g2_slgcp_1
set clock_gate_out_pin  GCLK

# TIES AND BUFFERS
set tie_low_port  sg13g2_tielo/L_LO
set tie_high_port sg13g2_tiehi/L_HI
set port_buffer   sg13g2_buf_4

# ROW AND TRACK GRID
set site_name   CoreSite
set site_width  0.48
set row_height  3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set manufacturing_grid 0.005
