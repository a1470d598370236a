# Picture of the new cells alone: the other cells, the partitions, the grid
# and the wires of the untouched nets are taken out of the session's copy
# before it is drawn.
source flow/lib/open.tcl
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

set keep {}
foreach list {PICTURE_CELLS PICTURE_NETS} {
    set channel [open $::env($list)]
    foreach name [split [string trim [read $channel]] \n] {
        dict set keep $list $name 1
    }
    close $channel
}
set cells 0
foreach inst [$block getInsts] {
    if {[dict exists $keep PICTURE_CELLS [$inst getName]]} {
        incr cells
    } else {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $keep PICTURE_NETS [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
puts "picture: $cells new cells"
save_image -width 1000 $::env(PICTURE)
