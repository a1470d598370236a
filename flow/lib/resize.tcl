source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/5_stitch.odb
source flow/lib/timing.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
if {[file exists flow/$::env(DESIGN_NAME)/resize.tcl]} {
    source flow/$::env(DESIGN_NAME)/resize.tcl
}
repair_design
report_design_area

# SETUP REPAIR
# Setup is repaired in the functional mode, so that no cell is spent on
# paths that only the scan enable and the test bypasses open. Hold waits for
# the clock tree. Buffer removal is left out, since it took the buffers off
# scan links.
set_case_analysis 0 [get_ports $scan_enable_port]
set_case_analysis 0 [get_ports test_mode]
set setup_margin 0.1
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# SCAN LINKS
# The repair still drives a few scan links through inverter pairs, which
# the chain trace does not follow. Each such link gets a buffer of its own
# from the net that the inverters repeat, placed at the inverter next to that
# net so that the functional net takes no more wire. The electrical repair
# is not run again here, since a second pass cost the reset paths their
# recovery slack.
set db    [ord::get_db]
set block [ord::get_db_block]
set link_buffer [$db findMaster sg13g2_buf_1]
set relinked 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm $scan_data_pin]
    if {$scan_data eq "NULL"} {
        continue
    }
    set net [$scan_data getNet]
    set inversions 0
    set nearest ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName] -> kind]} {
            break
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set nearest $driver
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions > 0 && $inversions % 2 == 0} {
        set name scan_link_$relinked
        set buffer [odb::dbInst_create $block $link_buffer $name]
        [$buffer findITerm A] connect $net
        set link [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm X] connect $link
        $scan_data disconnect
        $scan_data connect $link
        $buffer setLocation {*}[$nearest getLocation]
        $buffer setPlacementStatus PLACED
        incr relinked
    }
}
puts "resize: $relinked scan links given buffers of their own"
report_worst_slack -max -digits 3
report_tns -max -digits 3

global_connect
report_design_area

set stage 6_resize
source flow/lib/save.tcl
