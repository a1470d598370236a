# FLOORPLAN
set core_utilization 0.52
set core_rows        137                    ;# 517.86 um of rows
set core_sites       5316                   ;# 2551.68 um, the width fixed at RTL freeze
set core_space       {3.78 3.78 4.8 4.8}    ;# bottom top left right
set sram_master      RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_gap         20.16                  ;# between the two SRAMs
set sram_halo        10.08                  ;# west, east and the gap
set sram_halo_south  4.2                    ;# room for the pin wires
set pin_band_min     60.0
set placed_utilization_max 0.68           ;# repair buffers included

# PINS
set pin_layer_west_east Metal3
set pin_pitch_tracks    3
set west_pins {
    lane_valid lane_data win_start win_number cfg_threshold
    clk_core rst_core_n test_mode scan_en scan_in
}
set east_pins {
    rec_valid rec_first rec_data
    replay_req replay_window replay_crossing replay_credit
    replay_valid replay_data replay_done replay_truncated replay_overflow
    slot_ovf_inc list_ovf_inc scan_out
}

# GRID
set rail_width       0.44
set tm1_strap_width  4.0
set tm1_strap_pitch  50.4
set tm1_strap_offset 10.08
set tm1_stack_columns 2                     ;# narrow stacks keep Metal2 and Metal4 open
set m5_strap_width   4.0
set m5_strap_pitch   40.32
set m5_strap_offset  10.08

# ROUTING
set kit_routing       route_station.tcl
set top_routing_layer Metal5

# PLACEMENT
set place_density 0.60

# SCAN
# Each chain: clock port, scan input, scan output, and the partition chain
# that it passes through, if any.
set scan_enable_port  scan_en
set scan_chain_plan {
    {clk_core scan_in[0] scan_out[0] {}}
    {clk_core scan_in[1] scan_out[1] {}}
}
set scan_column_width 40.0
set sync_first_stage  {*stage1*}

# TIMING REPORT
set report_corner slow_1p08V_125C
