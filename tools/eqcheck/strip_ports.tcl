#!/usr/bin/env tclsh

# The named outputs of the top module become plain wires, so that a netlist
# with scan matches a reference written without those ports.

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh tools/eqcheck/strip_ports.tcl NETLIST OUTPUT TOP PORT..."
    exit 2
}
set ports [lassign $argv netlist output top]

set channel [open $netlist]
set text [read $channel]
close $channel

# MODULE HEADER

if {![regexp -indices "module\\s+$top\\s*\\((\[^;\]*)\\)\\s*;" $text whole list]} {
    puts stderr "strip_ports: no module $top in $netlist"
    exit 1
}
set names [lmap name [split [string range $text {*}$list] ","] { string trim $name }]
set missing {}
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        lappend missing $port
        continue
    }
    set names [lreplace $names $at $at]
}
if {[llength $missing]} {
    puts stderr "strip_ports: $top has no port [join $missing {, }]"
    exit 1
}
set header "module ${top}([join $names {, }]);"
set body [string range $text [expr {[lindex $whole 1] + 1}] end]
set text "[string range $text 0 [expr {[lindex $whole 0] - 1}]]$header$body"

# DECLARATIONS

foreach port $ports {
    set pattern "(\\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)"
    if {![regsub $pattern $text "\\1wire\\2" text]} {
        puts stderr "strip_ports: no output declaration of $port"
        exit 1
    }
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
