# ----------------------------------------------------------------------
# eco_edit.tcl
# Copied cones joined to the start database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Start cells, with their places and status, before any edit
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# Fill is laid again once the new cells are placed.
remove_fillers

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

proc net_of {kind words} {
    set block [ord::get_db_block]
    switch -- $kind {
        driver {
            lassign $words inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: no driver $inst_name" }
            set net [[$inst findITerm $pin_name] getNet]
        }
        port {
            set net [[$block findBTerm [lindex $words 0]] getNet]
        }
        net {
            set net [$block findNet [lindex $words 0]]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $words 0]]
            }
        }
    }
    if {$net eq "NULL"} { error "eco: no net for $kind $words" }
    return $net
}

set touched_nets [dict create]
set new_cells    {}
set sweep        {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
        continue
    }
    set words [split $line " "]
    switch -- [lindex $words 0] {
        cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "eco: no master $master_name" }
            odb::dbInst_create $block $master $name
            lappend new_cells $name
        }
        join {
            lassign $words - name pin kind
            set net [net_of $kind [lrange $words 4 end]]
            [[$block findInst $name] findITerm $pin] connect $net
            dict set touched_nets [$net getName] 1
        }
        register {
            lassign $words - name pin kind
            set iterm [[$block findInst $name] findITerm $pin]
            dict set touched_nets [[$iterm getNet] getName] 1
            $iterm disconnect
            set net [net_of $kind [lrange $words 4 end]]
            $iterm connect $net
            dict set touched_nets [$net getName] 1
        }
        sweep {
            lappend sweep [lindex $words 1]
        }
        default {
            error "eco: unread edit line: $line"
        }
    }
}
close $edits
puts "eco: [llength $new_cells] cells added"

# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

# A gate of the old cones goes when nothing reads its outputs, which
# may free the gate before it.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name $sweep {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set read 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched_nets [$net getName] 1
            }
        }
        lappend removed [list $name [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
        set changed 1
    }
}
puts "eco: [llength $removed] cells removed"

# Nets left with no pin go too.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

global_connect

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# A new cell starts at the mean of the cells it connects to that have a
# place, start cells first, and is then legalized with every start cell
# locked.
set placed $start_status
set waiting $new_cells
while {[llength $waiting] > 0} {
    set still {}
    foreach name $waiting {
        set inst [$block findInst $name]
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && [dict exists $placed [$other_inst getName]]} {
                    set box [$other_inst getBBox]
                    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
        }
        if {$count == 0} {
            lappend still $name
            continue
        }
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed $name PLACED
    }
    if {[llength $still] == [llength $waiting]} {
        error "eco: new cells with no placed neighbour: $still"
    }
    set waiting $still
}

foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

set report_dir [file join $stage_dir reports]
file mkdir $report_dir
set file [open [file join $report_dir edit.txt] w]
puts $file "added   [llength $new_cells]"
puts $file "removed [llength $removed]"
foreach item $removed {
    puts $file "  removed [lindex $item 0] [lindex $item 1]"
}
close $file

set file [open [file join $stage_dir 1_edit.nets] w]
puts $file [join [lsort [dict keys $touched_nets]] "\n"]
close $file

write_stage 1_edit
