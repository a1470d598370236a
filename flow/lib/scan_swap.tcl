source flow/lib/open.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The twin has two more pins than the plain flop, so each flop is made anew
# under its own name, on its own nets, at its own place and in its own group.
set enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twin [$master getName]]} {
        continue
    }
    set twin     [$db findMaster [dict get $scan_twin [$master getName]]]
    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set group    [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
        $group addInst $scan
    }

    # Until the chains are stitched, each flop shifts its own output back in.
    set q [$scan findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_scan_q]
        $q connect $net
    }
    [$scan findITerm $scan_enable_pin] connect $enable
    [$scan findITerm $scan_data_pin] connect [$q getNet]
    incr swapped
}
puts "scan swap: $swapped flops replaced by their mux-D twins"

source flow/lib/timing.tcl
report_design_area

set stage 2_scan
source flow/lib/save.tcl
