# FLOORPLAN
set core_utilization  0.52
set die_aspect        1.3                   ;# width over height
set core_space        {3.78 3.78 4.8 4.8}   ;# bottom top left right
set partition_master  mcf_station
set channel_range     {11.34 37.8}          ;# the channel is found in this range
set partition_halo    4.8                   ;# strip rows kept off the partition pins
set channel_row_halo  3.78                  ;# channel rows kept off the partitions
set strip_min         55.2                  ;# a strap of each supply fits in every strip
set west_strip_modules {u_input u_router u_timer}
set strip_vertical_layers {Metal2 Metal4 TopMetal1}
set strip_track_share 0.8                   ;# of the vertical tracks for the input bus and lanes
set router_bus_ports  {hit_valid* hit_data*}
# The landing registers of every crossing from the west strip to the east
# one, and the timer copy beside them.
set east_landing_patterns {u_accept.landed_* u_east_timer.*}
set core_reset_patterns {u_core_reset.*}
set core_reset_last_stage {u_core_reset.u_sync.stage2*}
set reset_leaf_bin    150.0                 ;# um, a buffer for each bin of reset loads
set reset_leaf_buffer sg13g2_buf_4
set reset_trunk_bin   700.0                 ;# um, a buffer for each bin of leaf buffers
set reset_trunk_buffer sg13g2_buf_16
set core_flag_patterns {u_bridge.u_core_flag.*}
set bridge_patterns {
    u_apb_reset.* u_bridge.u_core_flag_sync.* u_bridge.u_acknowledge_sync.*
    u_bridge.state* u_bridge.request* u_bridge.settle_count* u_bridge.pready* u_bridge.pslverr*
}
# The register file's response registers, which the bridge reads. Their read
# stage (value_read) stays by the counters and the read multiplexer.
set response_patterns {u_regfile.read_data* u_regfile.error*}
set placed_utilization_max 0.68

# PINS
# Every port but the clocks has one buffer beside its pin, and repair leaves
# the port nets and those buffers alone from then on. Only the few buffers far
# from their pins are moved. Moving every buffer onto its pin crowded the
# west strip behind the hit inputs, and global routing then had 287 gcell
# edges short of tracks, most of them there (run 48). Timing-driven global
# placement had put the buffers of apb_paddr[2] and [4] 1 mm away in the
# channel, where the chip's timing view, which lumps a port's wire into its
# pin, read 70 ps less slack than the layout (run 47). DEF carries no
# dont_touch, so the tree stage, which reads the placement as DEF, sets it
# again.
set port_buffer_reach 50.0                  ;# um, farther port buffers go to their pins

proc port_buffers {} {
    set nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
    return [list $nets [get_cells -quiet -of_objects [get_pins -quiet -of_objects $nets] -filter "ref_name =~ sg13g2_buf_*"]]
}

proc place_port_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set moved 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set bterm [$block findBTerm [get_full_name $port]]
        set iterms [[$bterm getNet] getITerms]
        if {![llength $iterms]} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {[llength $iterms] != 1 || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            puts "port [$bterm getName] has no port buffer: [lmap iterm $iterms {[$iterm getInst] getName}]"
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
        lassign [$inst getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) > $::port_buffer_reach * [$block getDbUnitsPerMicron]} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "$moved port buffers more than $::port_buffer_reach um from their pins moved beside them"
}

proc keep_port_nets {} {
    lassign [port_buffers] nets buffers
    set_dont_touch $nets
    set_dont_touch $buffers
    puts "[llength $nets] port nets and [llength $buffers] port buffers kept from repair"
}

set pin_layer_west_east Metal3
set pin_layer_south     Metal2
set pin_pitch_tracks    3
set pin_pitch_tracks_south 2                ;# the south pins stay under the east strip
# The hit bits are placed slice by slice, bit b of all eight streams
# together, so that each bit of the router's lanes is chosen beside its pins.
set west_pins  {clk_core rst_n hit_valid {hit_data 32} l1a_valid l1a_bx}
set east_pins  {trig_valid trig_word ro_valid ro_last ro_data}
set south_pins {
    scan_en test_mode scan_in scan_out pclk presetn
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}

# GRID
set rail_width       0.44
set m5_strap_width   4.0
set m5_strap_pitch   40.32
set m5_strap_offset  10.08

# ROUTING
set kit_routing       route_top.tcl
set top_routing_layer TopMetal1

# PLACEMENT
# The strips are filled unevenly (the east one is the denser), so the
# placement density is set above the starting utilization of either.
set place_density 0.85

# SCAN
# Chains 2k and 2k+1 run through a top segment and then station k, and the
# pclk chain runs through the bridge alone.
set scan_enable_port scan_en
set scan_chain_plan {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_chain_plan [list clk_core scan_in\[$chain\] scan_out\[$chain\] \
        [list u_station[expr {$chain / 2}] scan_in\[[expr {$chain % 2}]\] scan_out\[[expr {$chain % 2}]\]]]
}
lappend scan_chain_plan {pclk scan_in[8] scan_out[8] {}}
set scan_column_width 40.0
set sync_first_stage  {*stage1*}

# ESTIMATES AND HOLD REPAIR
# The tree stage and global route estimate wires from the extraction rules,
# since the layers' unit values put the top's clock tree late at the fast
# corner against the stations' extracted views (runs 58 and 60). Hold repair
# pads only the endpoints under the stage's margin, which the ECO then meets
# on extracted wires (run 60).
set estimate_from_rules 1
set hold_missed_only    1
