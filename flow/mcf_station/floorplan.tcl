set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# MEASURED AREA
# Flops are counted at the size of their scan twin, since the swap follows
# right after this stage.
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $scan_twin [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $srams] != 2} {
    error "expected two $sram_master instances, found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# OUTLINE
# The outline is fixed at RTL freeze. The width that the measured area would
# give at the starting utilization is printed beside it.
lassign $core_space space_bottom space_top space_left space_right
set core_height [expr {$core_rows * $row_height}]
set area_width  [expr {($cell_area / $core_utilization + $sram_area) / $core_height}]
set core_width  [expr {$core_sites * $site_width}]
set utilization [expr {$cell_area / ($core_width * $core_height - $sram_area)}]
set die_width   [expr {$core_width + $space_left + $space_right}]
set die_height  [expr {$core_height + $space_bottom + $space_top}]
set core_llx $space_left
set core_lly $space_bottom
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
puts [format "floorplan: cells %.0f um2 at scan size, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%% (%.2f um wide at %.0f%%)" \
    $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}] $area_width [expr {100 * $core_utilization}]]

# TRACKS
source $::env(KIT_DIR)/tracks.tcl

# SRAMS
# Both hit lists sit side by side against the north edge, R0, so that their
# pins, all on the bottom edge, face the pin band and the logic.
set sram_master_obj [$db findMaster $sram_master]
set sram_width  [expr {[$sram_master_obj getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_obj getHeight] / double($dbu)}]
set pair_width  [expr {2 * $sram_width + $sram_gap}]
set pair_llx [expr {$core_llx + round(($core_width - $pair_width) / 2 / $site_width) * $site_width}]
set pair_urx [expr {$pair_llx + $pair_width}]
set sram_lly [expr {floor(($core_ury - $sram_height) / $manufacturing_grid + 1e-6) * $manufacturing_grid}]
set sram_x $pair_llx
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_lly] -orientation R0 -exact
    $sram setPlacementStatus FIRM
    set sram_x [expr {$sram_x + $sram_width + $sram_gap}]
}

# HALOS
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo_south

# PIN BAND
set band_top [expr {$sram_lly - $sram_halo_south}]
set pin_band [expr {$band_top - $core_lly}]
puts [format "floorplan: pin band %.2f um under the SRAMs" $pin_band]
if {$pin_band < $pin_band_min} {
    error [format "pin band %.2f um is under %.1f um" $pin_band $pin_band_min]
}
set band_rows [expr {int(floor($pin_band / $row_height))}]

# CAPTURE FLOPS
# Read data leaves the macro 7.4 to 7.6 ns after the clock, so each B_DOUT
# flop is fixed in the top two rows of the band, centred under its pin.
set capture {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        foreach sink [$net getITerms] {
            set flop [$sink getInst]
            if {[dict exists $scan_twin [[$flop getMaster] getName]] && [[$sink getMTerm] getName] eq "D"} {
                lappend capture [list $pin_x $flop]
            }
        }
    }
}
set rows_by_y {}
foreach row [$block getRows] {
    dict set rows_by_y [lindex [$row getOrigin] 1] $row
}
set capture_rows {}
foreach k [list [expr {$band_rows - 1}] [expr {$band_rows - 2}]] {
    set y [expr {round(($core_lly + $k * $row_height) * $dbu)}]
    lappend capture_rows [list $y [[dict get $rows_by_y $y] getOrient] [expr {round($core_llx * $dbu)}]]
}
foreach item [lsort -real -index 0 $capture] {
    lassign $item pin_x flop
    set width [[$db findMaster [dict get $scan_twin [[$flop getMaster] getName]]] getWidth]
    set site [expr {round($site_width * $dbu)}]
    set want [expr {round(($pin_x - $core_llx) * $dbu - $width / 2.0) / $site * $site + round($core_llx * $dbu)}]
    set best -1
    set best_x 0
    for {set r 0} {$r < [llength $capture_rows]} {incr r} {
        set x [expr {max($want, [lindex $capture_rows $r 2])}]
        if {$best < 0 || abs($x - $want) < abs($best_x - $want)} {
            set best $r
            set best_x $x
        }
    }
    lassign [lindex $capture_rows $best] y orient
    $flop setOrient $orient
    $flop setLocation $best_x $y
    $flop setPlacementStatus FIRM
    lset capture_rows $best 2 [expr {$best_x + $width}]
}
puts "floorplan: [llength $capture] capture flops under the B_DOUT pins"

# TIE CELLS
# One tie cell for each load keeps the many constant SRAM pins local to the
# band.
repair_tie_fanout -separation 1.0 $tie_low_port
repair_tie_fanout -separation 1.0 $tie_high_port

# PINS
# Both pin groups sit at mid-height, lanes first from the north.
source flow/lib/pins.tcl
set pin_pitch [expr {$pin_pitch_tracks * $track_pitch_y}]
set mid_height [expr {$die_height / 2}]
set west_count [place_edge_pins $west_pins west $pin_layer_west_east $pin_pitch $mid_height]
set east_count [place_edge_pins $east_pins east $pin_layer_west_east $pin_pitch $mid_height]
puts "floorplan: $west_count pins on the west edge, $east_count on the east edge"
