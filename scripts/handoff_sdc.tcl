set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set target_sdc $::env(HANDOFF_SDC)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# ROUTED TOP AT ONE CORNER
read_db $::env(HANDOFF_DB)
read_liberty $::env(KIT_CELL_LIB_[string toupper $corner])
read_liberty $::env(KIT_SRAM_LIB_[string toupper $corner])
read_liberty $::env(HANDOFF_PARTITION_LIB)
read_spef $::env(HANDOFF_SPEF)

# COMMITTED CONSTRAINTS
# Read once as they stand, so that the port delays take their reference
# registers from the clock tree, as in the sign-off sessions.
set ::clock_tree_built 1
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# RECORDING INTERPRETER
# The constraints are evaluated a second time in an interpreter of their
# own, where every object query stands for its SDC text and every other
# command is written out with its arguments.
interp create recorder
set lines {}
set references {}

# Query text is marked with a leading \x01, so that it is written out as it
# stands and never quoted as a word.
proc object_text {command args} {
    set words [list $command]
    foreach word $args {
        if {[regexp {[\s\[\]\$\{\}"]} $word]} {
            lappend words "\{$word\}"
        } else {
            lappend words $word
        }
    }
    return "\x01\[[join $words { }]\]"
}

proc word_text {word} {
    if {[string index $word 0] eq "\x01"} {
        return [string range $word 1 end]
    }
    if {$word eq "" || [regexp {[\s\[\]\$\{\}";]} $word]} {
        return "\{$word\}"
    }
    return $word
}

# The helper's choice is kept, and the recorder gets the register by name.
proc reference_words {clock} {
    global references
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "at_mean_arrival gave no reference register for $clock: is the clock tree missing?"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "no $side clock arrival at $name"
        }
        dict set references $name $side [sta::time_sta_ui [$path arrival]]
    }
    lset words $at+1 $name
    return $words
}

# A port delay against a reference register becomes a plain delay: an input
# arrives the register's clock arrival later, and an output is required that
# much later. The timer takes the late arrival for the latest input and the
# earliest required output, and the early one for the other two.
proc port_delay {command arguments} {
    global references
    set words {}
    set reference ""
    set side ""
    set value ""
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word eq "-reference_pin"} {
            set reference [lindex $arguments [incr i]]
            continue
        }
        if {$word eq "-clock"} {
            lappend words $word [lindex $arguments [incr i]]
            continue
        }
        if {$word in {-max -min}} {
            set side [string range $word 1 end]
        }
        if {$value eq "" && [string is double -strict $word]} {
            set value $word
            lappend words VALUE
            continue
        }
        lappend words $word
    }
    if {$reference eq ""} {
        return [linsert $words 0 $command]
    }
    if {$side eq ""} {
        error "$command against $reference names neither -max nor -min"
    }
    set late [dict get $references $reference max]
    set early [dict get $references $reference min]
    if {$command eq "set_input_delay"} {
        set shift [expr {$side eq "max" ? $late : $early}]
    } else {
        set shift [expr {$side eq "max" ? -$early : -$late}]
    }
    set index [lsearch -exact $words VALUE]
    lset words $index [format %.4f [expr {$value + $shift}]]
    return [linsert $words 0 $command]
}

proc record {command args} {
    global lines
    if {$command in {set_input_delay set_output_delay}} {
        set words [port_delay $command $args]
    } else {
        set words [linsert $args 0 $command]
    }
    lappend lines [join [lmap word $words { word_text $word }] { }]
    return ""
}

proc skip_helper {path} {
    if {[file tail $path] ne "sdc.tcl"} {
        error "the constraints source $path, which the hand-off cannot carry"
    }
    return ""
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers} {
    recorder alias $query object_text $query
}
recorder alias at_mean_arrival reference_words
recorder eval {rename source {}}
recorder alias source skip_helper
recorder eval {rename unknown {}}
recorder alias unknown record

# CONSTRAINTS, COMMAND BY COMMAND
set channel [open $source_sdc]
set text [read $channel]
close $channel
set pending ""
foreach line [split $text \n] {
    if {$pending eq ""} {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            lappend lines $line
            continue
        }
    }
    append pending $line \n
    if {![info complete $pending]} {
        continue
    }
    recorder eval $pending
    set pending ""
}
if {$pending ne ""} {
    error "$source_sdc ends inside a command"
}

# The delays above count from the block's own clock tree.
lappend lines "" "# CLOCK TREE" "" "set_propagated_clock \[all_clocks\]"

# HEADER AND BODY
set corner_name [dict get $corner_names $corner]
set header [list \
    "# Generated by scripts/handoff_sdc.tcl from $source_sdc ($mode mode)" \
    "# on the routed mcf_top at $corner_name. make handoff writes it again, so it is" \
    "# not edited by hand." \
    "# Port delays against clk_core and pclk include the clock arrival of the" \
    "# block's reference register at this corner:"]
dict for {name arrivals} $references {
    lappend header [format "#   %s: late %.4f ns, early %.4f ns" $name [dict get $arrivals max] [dict get $arrivals min]]
}
set body {}
set blank 0
foreach line $lines {
    if {[string trim $line] eq ""} {
        if {$blank} continue
        set blank 1
    } else {
        set blank 0
    }
    lappend body $line
}
if {[regexp {source|at_mean_arrival|reference_pin|\$} [join [lsearch -all -inline -not -regexp $body {^\s*#}] \n]]} {
    error "the written constraints still hold a helper call or a variable"
}
set channel [open $target_sdc w]
puts $channel [join [concat $header [list ""] $body] \n]
close $channel
puts "handoff sdc: $target_sdc, [llength [lsearch -all -regexp $body {^set_(input|output)_delay}]] port delays, references [dict keys $references]"
