# ----------------------------------------------------------------------
# drop_port.tcl
# Copy of a flat netlist with one output made internal
# ----------------------------------------------------------------------

# Usage: tclsh drop_port.tcl IN.v OUT.v PORT
# The port leaves the module header and its declaration becomes a wire.
# Scan outputs are dropped this way before an equivalence check, because
# the RTL ties them while the placed netlist drives them from the chains.

lassign $argv source_file result_file port

set channel [open $source_file]
set text [read $channel]
close $channel

# Module header
if {![regexp -indices {module\s+\S+\s*\(([^;]*)\)\s*;} $text -> ports]} {
    error "no module header in $source_file"
}
lassign $ports first last
set header [string range $text $first $last]
set kept {}
foreach name [split $header ,] {
    if {[string trim $name " \t\n\\"] ne $port} {
        lappend kept $name
    }
}
if {[llength $kept] != [llength [split $header ,]] - 1} {
    error "port $port is not in the header of $source_file"
}
set header [join $kept ,]
set text [string replace $text $first $last $header]

# Declaration
set pattern "output(\\s+(\\\[\[^\]\]*\\\])?\\s*$port\\s*;)"
if {[regsub $pattern $text {wire\1} text] != 1} {
    error "no output declaration of $port in $source_file"
}

set channel [open $result_file w]
puts -nonewline $channel $text
close $channel
