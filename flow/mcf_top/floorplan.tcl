set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# MEASURED AREA
# Flops are counted at the size of their scan twin. The flops of each strip's
# modules give the share of the strips that the west one takes.
set cell_area 0.0
set partitions {}
set west_flops 0
set east_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $partition_master} {
        lappend partitions $inst
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set module [lindex [split [$inst getName] .] 0]
        if {$module in $west_strip_modules} {
            incr west_flops
        } else {
            incr east_flops
        }
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $partitions] != 4} {
    error "expected four $partition_master instances, found [llength $partitions]"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_obj    [$db findMaster $partition_master]
set partition_width  [expr {[$partition_obj getWidth] / double($dbu)}]
set partition_height [expr {[$partition_obj getHeight] / double($dbu)}]
set west_share [expr {double($west_flops) / ($west_flops + $east_flops)}]

# OUTLINE
# Four partitions and three channels stack north to south, the die is
# die_aspect times as wide as it is tall, and the strips take what is left of
# the width. The channel is the widest in its range that keeps the core, less
# the partitions and channels, at the starting utilization or above.
lassign $core_space space_bottom space_top space_left space_right
lassign $channel_range channel_least channel_most
set channel $channel_most
while {1} {
    set core_height [expr {4 * $partition_height + 3 * $channel}]
    set die_height  [expr {$core_height + $space_bottom + $space_top}]
    set core_sites  [expr {int(round(($die_aspect * $die_height - $space_left - $space_right) / $site_width))}]
    set core_width  [expr {$core_sites * $site_width}]
    set strips      [expr {$core_width - $partition_width - 2 * $partition_halo}]
    set free_area   [expr {$core_width * $core_height - (4 * $partition_height + 3 * $channel) * $partition_width}]
    set utilization [expr {$cell_area / $free_area}]
    if {$utilization >= $core_utilization || $channel - $row_height < $channel_least - 1e-6} {
        break
    }
    set channel [expr {$channel - $row_height}]
}
if {$strips < 2 * $strip_min} {
    error [format "strips of %.1f um in all are too narrow" $strips]
}
set die_width [expr {$core_width + $space_left + $space_right}]
set core_llx $space_left
set core_lly $space_bottom
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: cells %.0f um2 at scan size, die %.2f x %.2f um (aspect %.3f), channels %.2f um, strips %.1f um, utilization %.1f%%" \
    $cell_area $die_width $die_height [expr {$die_width / $die_height}] $channel $strips [expr {100 * $utilization}]]

# TRACKS
source $::env(KIT_DIR)/tracks.tcl

# STRIP WIDTHS
# At the middle of the west strip the router's input bus and the lanes of
# the two northern partitions run north and south side by side. The west
# strip is made wide enough for both on the vertical layers at the share of
# the tracks given in the settings, and never narrower than its flops' share.
# Tracks are counted on the grid that the router uses.
set lane_pins 0
foreach mterm [$partition_obj getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] xMin] == 0} {
        incr lane_pins
    }
}
set bus_bits 0
foreach port $router_bus_ports {
    incr bus_bits [llength [get_ports $port]]
}
set tracks_per_um 0.0
foreach name $strip_vertical_layers {
    set grid_x [[$block findTrackGrid [[$db getTech] findLayer $name]] getGridX]
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([lindex $grid_x 1] - [lindex $grid_x 0])}]
}
set lane_width [expr {($bus_bits + 2 * $lane_pins) / ($tracks_per_um * $strip_track_share)}]
set west_width [expr {max($strip_min, $lane_width, $strips * $west_share)}]
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
puts [format "floorplan: %d bus bits and %d partition pins on the west edge need %.1f um of west strip, the flops %.1f um" \
    $bus_bits $lane_pins $lane_width [expr {$strips * $west_share}]]

# PARTITIONS
# Station 0 is the northern one, and every partition is R0 between the west
# and east strips.
set east_width [expr {$strips - $west_width}]
if {$east_width < $strip_min} {
    error [format "east strip of %.1f um is too narrow" $east_width]
}
set partition_x [expr {$core_llx + $west_width + $partition_halo}]
set k 0
foreach partition $partitions {
    set y [expr {$core_ury - ($k + 1) * $partition_height - $k * $channel}]
    place_macro -macro_name [$partition getName] -location [list $partition_x $y] -orientation R0 -exact
    $partition setPlacementStatus FIRM
    incr k
}
puts [format "floorplan: west strip %.2f um, east strip %.2f um, partitions at x %.2f um" \
    $west_width $east_width $partition_x]

# CHANNELS
# Every crossing between the strips runs along a channel, so the channels
# keep rows for its repeaters, one row clear of the partitions on each side.
# A soft blockage over each channel keeps global placement out of it and
# leaves the rows to the buffers of the repairs.
cut_rows -halo_width_x $partition_halo -halo_width_y $channel_row_halo
set channel_dbu [expr {round($channel * $dbu)}]
set partition_llx [expr {round($partition_x * $dbu)}]
set partition_urx [expr {round(($partition_x + $partition_width) * $dbu)}]
for {set k 1} {$k < 4} {incr k} {
    set top [expr {round(($core_ury - $k * $partition_height - ($k - 1) * $channel) * $dbu)}]
    set blockage [odb::dbBlockage_create $block $partition_llx [expr {$top - $channel_dbu}] $partition_urx $top]
    $blockage setSoft
}

# TIE CELLS
repair_tie_fanout -separation 1.0 $tie_low_port
repair_tie_fanout -separation 1.0 $tie_high_port

# PINS
# West and east pins sit at mid-height in the interface order, and the APB
# and scan pins sit on the south edge under the east strip.
source flow/lib/pins.tcl
set mid_height [expr {$die_height / 2}]
set pitch_west_east [expr {$pin_pitch_tracks * $track_pitch_y}]
set pitch_south [expr {$pin_pitch_tracks_south * $track_pitch_x}]
set east_strip_centre [expr {($partition_x + $partition_width + $partition_halo + $core_urx) / 2}]
set south_span [expr {[llength [get_ports -quiet [lmap name $south_pins {string cat $name *}]]] * $pitch_south}]
if {$south_span > $core_urx - ($partition_x + $partition_width + $partition_halo)} {
    error [format "the south pins span %.1f um, more than the east strip" $south_span]
}
set west_count  [place_edge_pins $west_pins west $pin_layer_west_east $pitch_west_east $mid_height]
set east_count  [place_edge_pins $east_pins east $pin_layer_west_east $pitch_west_east $mid_height]
set south_count [place_edge_pins $south_pins south $pin_layer_south $pitch_south $east_strip_centre]
puts "floorplan: $west_count pins on the west edge, $east_count on the east edge, $south_count on the south edge"

# FIXED REGISTERS
# fix_near fixes the flops that match the patterns and are not fixed yet in
# the rows between llx and urx (um) nearest the height y (um), on every other
# site, filling each row from its edge on the given side (west or east).
set fixed_used {}
proc fix_near {patterns llx urx side y} {
    upvar #0 scan_twin scan_twin site_width site_width fixed_used fixed_used
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set flops {}
    foreach inst [$block getInsts] {
        if {![dict exists $scan_twin [[$inst getMaster] getName]] || [$inst isFixed]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend flops $inst
                break
            }
        }
    }
    if {[llength $flops] == 0} {
        error "no flop matches $patterns"
    }
    set flops [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops]
    set site [expr {round($site_width * $dbu)}]
    set llx [expr {round($llx * $dbu)}]
    set urx [expr {round($urx * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= $llx - $site && [$box xMax] <= $urx + $site} {
            lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y * $dbu)}] $row]
        }
    }
    set rows [lmap item [lsort -real -index 0 $rows] {lindex $item 1}]
    set next_row 0
    set used 0
    set room 0
    foreach flop $flops {
        set width [[$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]] getWidth]
        set width [expr {(($width + $site - 1) / $site) * $site}]
        while {$used + $width > $room} {
            if {$next_row >= [llength $rows]} {
                error "no rows left for the flops of $patterns"
            }
            set row [lindex $rows $next_row]
            set box [$row getBBox]
            set orient [$row getOrient]
            incr next_row
            set used [expr {[dict exists $fixed_used [$row getName]] ? [dict get $fixed_used [$row getName]] : 0}]
            set room [expr {[$box xMax] - [$box xMin]}]
        }
        if {$side eq "west"} {
            set x [expr {[$box xMin] + $used}]
        } else {
            set x [expr {[$box xMax] - $used - $width}]
        }
        $flop setOrient $orient
        $flop setLocation $x [$box yMin]
        $flop setPlacementStatus FIRM
        set used [expr {$used + 2 * $width}]
        dict set fixed_used [$row getName] $used
    }
    puts [format "floorplan: %d flops of %s fixed in %d rows near y %.1f um" [llength $flops] $patterns $next_row $y]
}

# The accept crosses to the east strip through the middle channel and is
# registered at both ends. Its landing registers, and the timer copy that
# the accept's decode reads beside them, are fixed in the east strip at the
# channel's mouth, so that the queue and its decode follow them there.
set east_llx [expr {$partition_x + $partition_width + $partition_halo}]
fix_near $east_landing_patterns $east_llx $core_urx west $mid_height

# The core reset synchronizer drives the reset pins of the top's registers in
# both strips and of the four partitions, whose reset pins are on their west
# edges. It is fixed at the west mouth of the middle channel, from where the
# farthest register is reached across the channel.
fix_near $core_reset_patterns $core_llx [expr {$partition_x - $partition_halo}] east $mid_height

# The test-mode bypass behind the synchronizer's last stage is fixed in the
# same row, just west of the synchronizer's flops.
set last_stage [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match $core_reset_last_stage [$inst getName]] ? [$inst getName] : [continue]}
}]] end]
if {$last_stage eq ""} {
    error "no flop matches $core_reset_last_stage"
}
set last_stage [$block findInst $last_stage]
set stage_y [lindex [$last_stage getLocation] 1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $stage_y && [$box xMin] <= [lindex [$last_stage getLocation] 0] && [lindex [$last_stage getLocation] 0] < [$box xMax]} {
        set stage_row $row
    }
}
set bypass 0
foreach load [[[$last_stage findITerm Q] getNet] getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isSequential] || [[$cell getMaster] getType] ne "CORE"} {
        continue
    }
    set site [expr {round($site_width * $dbu)}]
    set width [expr {(([[$cell getMaster] getWidth] + $site - 1) / $site) * $site}]
    set used [dict get $fixed_used [$stage_row getName]]
    $cell setOrient [$stage_row getOrient]
    $cell setLocation [expr {[[$stage_row getBBox] xMax] - $used - $width}] $stage_y
    $cell setPlacementStatus FIRM
    dict set fixed_used [$stage_row getName] [expr {$used + 2 * $width}]
    incr bypass
}
puts "floorplan: $bypass cells behind the reset synchronizer fixed beside it"

# The bridge's flag of a core in reset is cleared by the raw rst_n, within
# the bound on asynchronous inputs, so its two flops stand beside the core
# reset synchronizer. It reaches the bridge through a pclk synchronizer, on a
# path of a whole pclk period. The APB reset synchronizer and the bridge's
# control flops are fixed in the east strip's southern rows, beside the APB
# pins, since presetn clears them within the same bound in scan shift, where
# the test-mode bypass passes it on raw; the bridge's data registers follow
# their pins.
fix_near $core_flag_patterns $core_llx [expr {$partition_x - $partition_halo}] east $mid_height
fix_near $bridge_patterns $east_llx $core_urx east $core_lly

# The register file's response registers take the read stage's copy across
# the die and are read by the bridge, so they are fixed beside it. Placed
# freely, half of them stood in the west strip, and hold repair put delay
# cells on their inputs behind their gated clock.
fix_near $response_patterns $east_llx $core_urx east $core_lly
