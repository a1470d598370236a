# The router's tree builder spends skew on timing unless -max_skew bounds
# it, an option of its own. A level that sets cts_cells names the cells that
# the tree is built of, and one that sets cts_leaf_slew the slew that its
# leaves aim at on the registers' clock pins.
set cts_tool_args [list -max_skew $cts_max_skew]
if {[info exists cts_cells]} {
    lappend cts_tool_args -buf_list $cts_cells
}
if {[info exists cts_leaf_slew]} {
    lappend cts_tool_args -max_slew $cts_leaf_slew
}
