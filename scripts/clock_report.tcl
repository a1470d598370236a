source flow/lib/area.tcl

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set clock clk_core
set misses {}
proc miss {text} {
    lappend ::misses $text
    puts "MISS $text"
}

# Bounds of the level's own flow settings
proc flow_setting {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set\\s+$name\\s+(\\S+)" $text -> value]} {
        error "$name is not set in $file"
    }
    return $value
}

# Clock arrival at a set of clock pins, late and without derates, in ns
proc arrival_figures {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set count [llength $arrivals]
    return [list count $count min [lindex $arrivals 0] max [lindex $arrivals end] \
        mean [expr {$total / $count}] skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

proc print_arrivals {name figures {noun registers}} {
    puts [format "%-12s %6d $noun, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" $name \
        [dict get $figures count] [dict get $figures min] [dict get $figures max] [dict get $figures mean] \
        [dict get $figures skew]]
}

# Edge-triggered registers of the clock, macros apart
proc register_clock_pins {clock pattern {exclude ""}} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "direction == input && is_clock == 1"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_property [get_lib_cells -of_objects $cell] name]
        if {![string match RM_* $lib_cell] && $lib_cell ne "mcf_station"
                && [string match $pattern [get_full_name $pin]]
                && ($exclude eq "" || ![string match $exclude [get_full_name $pin]])} {
            lappend pins $pin
        }
    }
    return $pins
}

# LIBRARIES
read_liberty $::env(CLOCK_CELL_LIB)
read_liberty $::env(CLOCK_SRAM_LIB)

if {$level ne "flat"} {
    # DATABASE
    read_db $::env(CLOCK_DB)
    set block [ord::get_db_block]
    if {[info exists ::env(CLOCK_PARTITION_LIB)]} {
        read_liberty $::env(CLOCK_PARTITION_LIB)
    }
    puts "$level from $::env(CLOCK_DB)"

    # UTILIZATION
    # Fill cells are left out of the cell area, and the free area is the one
    # that the floorplan check uses.
    set dbu [$block getDbUnitsPerMicron]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        }
    }
    set free [free_area $block]
    set utilization [expr {$cells / $free}]
    set utilization_max [flow_setting flow/$level/setup.tcl placed_utilization_max]
    puts [format "utilization %.1f%%: %.0f um2 of cells over %.0f um2 free of macros, partitions and channels" \
        [expr {100 * $utilization}] $cells $free]
    if {$utilization > $utilization_max} {
        miss [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
    }

    # PARASITICS
    # A missing extraction fails the report, unless CLOCK_ESTIMATED_WIRES asks
    # for wires estimated from the placement, as on a placed level.
    if {[file exists $::env(CLOCK_SPEF)]} {
        read_spef $::env(CLOCK_SPEF)
    } elseif {[info exists ::env(CLOCK_ESTIMATED_WIRES)]} {
        source $::env(KIT_DIR)/rc.tcl
        estimate_parasitics -placement
        puts "note: no extraction for $level, so wires are estimated from the placement"
    } else {
        puts "CLOCK REPORT FAILED: no extraction for $level at $::env(CLOCK_SPEF)"
        exit 1
    }
} else {
    # FLAT NETLIST
    read_verilog $::env(CLOCK_STATION_NETLIST)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design mcf_top
    puts "flat mcf_top from $::env(CLOCK_TOP_NETLIST) and $::env(CLOCK_STATION_NETLIST)"
    foreach {name spef} [list mcf_top $::env(CLOCK_SPEF) mcf_station $::env(CLOCK_STATION_SPEF)] {
        if {![file exists $spef] && ![info exists ::env(CLOCK_ESTIMATED_WIRES)]} {
            puts "CLOCK REPORT FAILED: no extraction for $name at $spef"
            exit 1
        }
    }
    if {[file exists $::env(CLOCK_SPEF)]} {
        read_spef $::env(CLOCK_SPEF)
    } else {
        puts "note: no extraction for mcf_top, so its wires are ideal"
    }
    if {[file exists $::env(CLOCK_STATION_SPEF)]} {
        foreach partition [get_cells u_station*] {
            read_spef -path [get_full_name $partition] $::env(CLOCK_STATION_SPEF)
        }
    } else {
        puts "note: no extraction for mcf_station, so its wires are ideal"
    }
}

# CLOCK ARRIVALS
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

set pins [register_clock_pins $clock *]
if {![llength $pins]} {
    miss "no register is clocked by $clock"
} else {
    # A clock net that still drives a large share of the registers has no
    # tree behind it, and its arrivals say nothing about one.
    set widest 0
    foreach net [get_nets -of_objects $pins] {
        set sinks [llength [get_pins -of_objects $net -filter "direction == input"]]
        if {$sinks > $widest} {
            set widest $sinks
        }
    }
    puts "largest clock net drives $widest pins"
    if {$widest > 64} {
        miss "$clock has no tree in $level: one net drives $widest pins"
    }

    if {$level ne "flat"} {
        set figures [arrival_figures $pins]
        print_arrivals $level $figures
        set skew_max [flow_setting flow/$level/clock.tcl clock_skew_target_$corner]
        if {[dict get $figures skew] > $skew_max} {
            miss [format "$clock skew %.3f ns in $level at $corner is over the target of %.3f ns" [dict get $figures skew] $skew_max]
        }
    } else {
        set top_figures [arrival_figures [register_clock_pins $clock * u_station*]]
        print_arrivals "top" $top_figures
        set station_pins {}
        foreach partition [get_cells u_station*] {
            set name [get_full_name $partition]
            set partition_pins [register_clock_pins $clock $name/*]
            print_arrivals $name [arrival_figures $partition_pins]
            lappend station_pins {*}$partition_pins
        }
        set figures [arrival_figures $pins]
        print_arrivals "flat" $figures

        # The top's registers against the stations' registers, by mean arrival
        set offset [expr {[dict get $top_figures mean] - [dict get [arrival_figures $station_pins] mean]}]
        set offset_max [flow_setting flow/mcf_top/clock.tcl clock_offset_target_$corner]
        puts [format "offset of the top's mean arrival from the stations' at $corner: %+.3f ns (target %.3f ns)" $offset $offset_max]
        if {abs($offset) > $offset_max} {
            miss [format "top registers' mean arrival is %+.3f ns from the stations' at $corner, over %.3f ns" $offset $offset_max]
        }
        set skew_max [flow_setting flow/mcf_top/clock.tcl clock_skew_target_flat_$corner]
        if {[dict get $figures skew] > $skew_max} {
            miss [format "$clock skew %.3f ns flat at $corner is over the target of %.3f ns" [dict get $figures skew] $skew_max]
        }
    }
}

# CLOCK PORTS
# What the chip's clock driver sees at each clock port of a level: the
# routed wire, its extracted capacitance and the pins on it.
if {$level ne "flat"} {
    foreach port [get_ports -quiet {clk_core pclk}] {
        set name [get_full_name $port]
        set net [[$block findBTerm $name] getNet]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [odb::dbWire_getLength $wire] / double($dbu)}]
        set loads [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
        with_output_to_variable text { report_net -digits 4 [get_nets -of_objects $port] }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_cap]
                || ![regexp {Total capacitance: ([0-9.]+)(-[0-9.]+)?} $text -> total_cap]} {
            miss "no capacitance read for the net of port $name"
            continue
        }
        puts [format "port %-8s %.1f um of wire, %.4f pF of wire, %.4f pF in all, to %s" $name $length $wire_cap \
            $total_cap [join $loads {, }]]
    }
    if {[llength [get_clocks -quiet pclk]]} {
        set pclk_pins [register_clock_pins pclk *]
        if {[llength $pclk_pins]} {
            print_arrivals "pclk" [arrival_figures $pclk_pins]
        }
    }
}

# MACRO CLOCK PINS
set macro_pins [get_pins -quiet -hierarchical {*/A_CLK */B_CLK}]
if {[llength $macro_pins]} {
    print_arrivals "SRAM" [arrival_figures $macro_pins] "clock pins"
}

# VERDICT
if {[llength $misses]} {
    puts "CLOCK REPORT FAILED: [llength $misses] misses"
    exit 1
}
puts "CLOCK REPORT PASSED"
exit 0
