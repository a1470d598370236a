# EXTRACTION BY CORNER
# Sign-off extracts the routed wires once with the kit's rules and times the
# slow corner with 12% more capacitance and the fast one with 12% less (the
# C_UNIT of its SPEF). The flow writes the same three copies of its own
# extraction and reads each at its corner.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

# scaled_spef: writes the copy of SOURCE for one corner as TARGET
proc scaled_spef {source corner target} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "scaled_spef: $source is not in units of 1 pF"
    }
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::extraction_scale $corner] PF" scaled
    set channel [open $target w]
    puts -nonewline $channel $scaled
    close $channel
    return $target
}

proc extract_corners {prefix} {
    extract_parasitics -ext_model_file $::env(RC_RULES)
    write_spef $prefix.spef
    foreach corner [dict keys $::extraction_scale] {
        read_spef -corner $corner [scaled_spef $prefix.spef $corner ${prefix}_$corner.spef]
    }
}
