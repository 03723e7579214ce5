# ----------------------------------------------------------------------
# eco_edit.tcl
# Spare cells joined to the nets of the change
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# The spare gates and their tie nets are dont_touch, which would refuse
# the new connections.
foreach inst [$block getInsts] {
    if {[string match spare_r*_c* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_r*_c*_low [$net getName]]} {
        $net setDoNotTouch 0
    }
}

set eco_chains [eco_read_chains [file join $place_dir scan_chains.txt]]

source $::env(ECO_EDITS)

foreach inst [$block getInsts] {
    if {[string match spare_r*_c* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_r*_c*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

if {[llength [$block getInsts]] != $start_cells} {
    error "eco: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

set report_dir [file join $stage_dir reports]
file mkdir $report_dir

set file [open [file join $report_dir spares_used.txt] w]
puts $file [format "%-18s %-32s %-24s %9s %9s" label spare master "x um" "y um"]
foreach gate $::eco_gates {
    puts $file [format "%-18s %-32s %-24s %9.2f %9.2f" {*}$gate]
}
foreach cut $::eco_cuts {
    puts $file "cut [join $cut { }]"
}
close $file

# Free spares left in each island
set left [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_r\d+_c\d+)_} $name - island] || [string match *_tie $name]} {
        continue
    }
    dict incr left $island 0
    if {[eco_free $inst]} {
        dict incr left $island
    }
}
set file [open [file join $report_dir spares_left.txt] w]
foreach island [lsort -dictionary [dict keys $left]] {
    puts $file [format "%-14s %3d" $island [dict get $left $island]]
}
close $file

eco_write_chains [file join $stage_dir scan_chains.txt]
foreach link $::eco_chain_links {
    puts "eco: chain [lindex $link 0] runs [join [lrange $link 1 end] { to }]"
}

set file [open [file join $stage_dir 1_edit.nets] w]
puts $file [join [lsort [dict keys $::eco_changed]] "\n"]
close $file

# A net that only gains loads keeps its wires, and only its new branches
# are routed, so that its wires on the held layers stay as drawn.
set file [open [file join $stage_dir 1_edit.taps] w]
foreach name [lsort [dict keys $::eco_taps]] {
    if {![dict exists $::eco_lost $name]} {
        puts $file "$name [join [dict get $::eco_taps $name] { }]"
    }
}
close $file
puts "eco: [llength $::eco_gates] spares taken, [llength $::eco_cuts] nets cut, [dict size $::eco_changed] nets to route"

write_stage 1_edit
