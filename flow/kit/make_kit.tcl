#!/usr/bin/env tclsh

# SOURCES

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/kit/make_kit.tcl OUTPUT_DIR"
    exit 2
}
set out [lindex $argv 0]

foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "make_kit: $name is not set"
        exit 1
    }
}
set kit [file normalize $env(PDK_ROOT)/ihp-sg13g2]
set flow_setup $kit/libs.tech/librelane/sg13g2_stdcell
set sram_root $kit/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

set cell_root $kit/libs.ref/sg13g2_stdcell

# The kit gives no wire estimate for signal and clock nets, so those values
# come from the flow scripts' platform.
set platform [file normalize $env(FLOW_HOME)/platforms/ihp-sg13g2]

proc need {path} {
    if {![file isfile $path]} {
        puts stderr "make_kit: missing kit file $path"
        exit 1
    }
    return $path
}

proc slurp {path} {
    set channel [open [need $path]]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

set tech_lef [need $cell_root/lef/sg13g2_tech.lef]
set cell_lef [need $cell_root/lef/sg13g2_stdcell.lef]
set cell_gds [need $cell_root/gds/sg13g2_stdcell.gds]
set cell_netlist [need $cell_root/cdl/sg13g2_stdcell.cdl]
set layer_map [need $kit/libs.tech/klayout/tech/sg13g2.map]
set sram_lef [need $sram_root/lef/$sram.lef]

# The SRAM has no view at fast_1p32V_m40C, so its m55C view stands in at the fast corner.
set corners {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C fast fast_1p32V_m40C fast_1p32V_m55C}
foreach {corner cell_view sram_view} $corners {
    set cell_lib($corner) [need $cell_root/lib/sg13g2_stdcell_$cell_view.lib]
    set sram_lib($corner) [need $sram_root/lib/${sram}_$sram_view.lib]
}

# LAYERS

# Read the routing layers from the technology LEF, bottom first, to check the names used below.
set routing {}
set layer ""
foreach line [split [slurp $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+ROUTING\s*;} $line]} {
        lappend routing $layer
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {$routing ne $expected} {
    puts stderr "make_kit: routing layers are {$routing}, expected {$expected}"
    exit 1
}

# Metal1 carries the cell pins and rails, so signal routing starts on Metal2.
set bottom_layer Metal2
set station_top_layer Metal5
set top_top_layer TopMetal1

# DONT USE

# The kit's list is kept whole, since the clock gate that the RTL instantiates stays as placed.
set dont_use {}
foreach line [split [slurp $flow_setup/pnr_exclude.cells] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend dont_use $line
    }
}
if {![llength $dont_use]} {
    puts stderr "make_kit: no cells in $flow_setup/pnr_exclude.cells"
    exit 1
}
# Scan flops are swapped in after the floorplan, and delay cells are left to hold repair.
lappend dont_use sg13g2_sdf* sg13g2_dlygate* sg13g2_IOPad* sg13g2_Filler* bondpad*

# RC

# Layer values come from the kit's flow set-up. It and the platform give
# each via a tenth of the technology LEF's resistance per cut, and extraction
# takes these values, so the LEF's own figures (ohm, here in kilohm) replace
# them. The wire estimates are the platform's, since the kit gives none.
set rc ""
foreach line [split [slurp $kit/libs.tech/librelane/config.tcl] \n] {
    if {[regexp {^\s*dict\s+set\s+::env\(LAYERS_RC\)\s+"\*"\s+(\S+)\s+(res|cap)\s+(\S+)\s*$} $line -> name kind value]} {
        dict set layer_rc $name $kind $value
    }
}
foreach name [lrange $expected 0 4] {
    if {![info exists layer_rc] || ![dict exists $layer_rc $name res] || ![dict exists $layer_rc $name cap]} {
        puts stderr "make_kit: the kit's flow set-up gives no resistance and capacitance for $name"
        exit 1
    }
    append rc "set_layer_rc -layer $name -resistance [dict get $layer_rc $name res] -capacitance [dict get $layer_rc $name cap]\n"
}

set cut_ohms {}
set layer ""
foreach line [split [slurp $tech_lef] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set cut_ohms $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
foreach via {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
    if {![dict exists $cut_ohms $via]} {
        puts stderr "make_kit: $tech_lef gives no resistance for $via"
        exit 1
    }
    append rc "set_layer_rc -via $via -resistance [expr {[dict get $cut_ohms $via] / 1000.0}]\n"
}

foreach line [split [slurp $platform/setRC.tcl] \n] {
    if {[regexp {^\s*set_wire_rc\s} $line]} {
        append rc [string trim $line] \n
    }
}
if {![string match "*set_wire_rc -signal*" $rc] || ![string match "*set_wire_rc -clock*" $rc]} {
    puts stderr "make_kit: $platform/setRC.tcl holds no wire values"
    exit 1
}

# OUTPUT

file mkdir $out

set text "# LEF\n"
append text "read_lef $tech_lef\n"
append text "read_lef $cell_lef\n"
append text "read_lef $sram_lef\n"
append text "\n# LIBERTY\n"
append text "define_corners slow typ fast\n"
foreach corner {slow typ fast} {
    append text "read_liberty -corner $corner $cell_lib($corner)\n"
    append text "read_liberty -corner $corner $sram_lib($corner)\n"
}
spill $out/setup.tcl $text

spill $out/rc.tcl $rc

# The kit's own track grid, less TopMetal2, which belongs to the chip.
set grid {}
foreach line [split [slurp $flow_setup/tracks.info] \n] {
    if {[llength $line] == 0} {
        continue
    }
    if {[llength $line] != 4 || [lindex $line 1] ni {X Y}} {
        puts stderr "make_kit: unexpected line in tracks.info: $line"
        exit 1
    }
    lassign $line name axis offset pitch
    dict set grid $name $axis [list $offset $pitch]
}
set text ""
foreach name [lrange $expected 0 end-1] {
    if {![dict exists $grid $name X] || ![dict exists $grid $name Y]} {
        puts stderr "make_kit: tracks.info gives no grid for $name"
        exit 1
    }
    lassign [dict get $grid $name X] x_offset x_pitch
    lassign [dict get $grid $name Y] y_offset y_pitch
    append text "make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch\n"
}
append text "# TopMetal2 belongs to the chip and gets no tracks.\n"
spill $out/tracks.tcl $text

foreach {level top_layer} [list station $station_top_layer top $top_top_layer] {
    set text "set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer\n"
    append text "set_global_routing_layer_adjustment $bottom_layer-$station_top_layer 0.3\n"
    spill $out/route_$level.tcl $text
}

set text "KIT_PLATFORM = $platform\n"
append text "KIT_LAYER_MAP = $layer_map\n"
append text "KIT_TECH_LEF = $tech_lef\n"
append text "KIT_CELL_LEF = $cell_lef\n"
append text "KIT_CELL_GDS = $cell_gds\n"
append text "KIT_CELL_NETLIST = $cell_netlist\n"
append text "KIT_SRAM = $sram\n"
append text "KIT_SRAM_LEF = $sram_lef\n"
foreach corner {slow typ fast} {
    set name [string toupper $corner]
    append text "KIT_CELL_LIB_$name = $cell_lib($corner)\n"
    append text "KIT_SRAM_LIB_$name = $sram_lib($corner)\n"
}
append text "KIT_DONT_USE = $dont_use\n"
append text "KIT_BOTTOM_LAYER = $bottom_layer\n"
append text "KIT_STATION_TOP_LAYER = $station_top_layer\n"
append text "KIT_TOP_TOP_LAYER = $top_top_layer\n"
spill $out/kit.mk $text
