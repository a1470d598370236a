# The router's hold repair pads endpoints that already meet the hold margin
# too, unless an option of its own keeps nothing in hand there. A level that
# sets hold_missed_only passes that option to every hold repair, so that the
# margin that the level sets is the one that the repair aims at.
set hold_tool_args {}
if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    set hold_tool_args {-hold_missed_only}
}
