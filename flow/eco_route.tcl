# ----------------------------------------------------------------------
# eco_route.tcl
# Routing of the changed nets around every held wire
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_db [stage_file 1_edit]

set block [ord::get_db_block]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir

set file [open [file join $stage_dir 1_edit.nets]]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# Nets that only gain loads, with their new pins
set file [open [file join $stage_dir 1_edit.taps]]
set taps [dict create]
foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
        dict set taps [lindex $line 0] [lrange $line 1 end]
    }
}
close $file

# ----------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------

# The router rips up and moves neighbouring wires, even fixed ones, so
# in this scratch session every other net becomes a special net whose
# shapes are its old wires and vias. The router then sees them only as
# obstacles, and routes nothing but the changed nets. The session's
# database is never written back; only the changed nets' routes are
# taken from its DEF.
set held  0
set boxes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
# The wire of a net becomes special shapes of the same or another net.
proc hold_wire {net {owner ""}} {
    if {$owner eq ""} {
        set owner $net
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set count 0
    set swire [odb::dbSWire_create $owner ROUTED]
    odb::dbWireShapeItr_begin $::shapes $wire
    while {[odb::dbWireShapeItr_next $::shapes $::shape]} {
        if {[$::shape isVia]} {
            lassign [$::shape getViaXY] x y
            set via [$::shape getTechVia]
            if {$via eq "NULL"} {
                set via [$::shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$::shape getBox]
            odb::dbSBox_create $swire [$::shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    incr boxes [hold_wire $net]
    $net setSpecial
    incr held
}

# A tapped net is routed only from its driver to each new pin. Its old
# wires and its other pins go to a special net of their own in this
# session, which the router leaves alone. With the old wires on the
# tapped net itself, the router flagged shorts at the pins that had left
# it, and a load pin as the start of the branches had no access point
# left beside the old via.
set branches 0
dict for {name pins} $taps {
    set net [$block findNet $name]
    set new_terms {}
    foreach {inst_name pin_name} $pins {
        lappend new_terms [[$block findInst $inst_name] findITerm $pin_name]
    }
    set anchor ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set anchor $iterm
        }
    }
    if {$anchor eq ""} {
        error "eco route: tapped net $name has no driving cell"
    }
    set old_net [odb::dbNet_create $block ${name}_old]
    incr boxes [hold_wire $net $old_net]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        if {$iterm ne $anchor && [lsearch -exact $new_terms $iterm] < 0} {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $old_net
        }
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $old_net
    }
    $old_net setSpecial
    incr branches [llength $new_terms]
}
puts "eco route: $held nets held as $boxes shapes, [dict size $changed] nets to route, $branches of them branches of [dict size $taps] tapped nets"

# The changed nets are routed from scratch.
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M1 to M5 only, so that the masks from V5 up stay as drawn
set eco_bottom M2
set eco_top    M5
set_routing_layers -signal $eco_bottom-$eco_top

global_route -congestion_report_file [file join $report_dir congestion_eco.rpt]

detailed_route \
    -bottom_routing_layer $eco_bottom \
    -top_routing_layer    $eco_top \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -droute_time_limit    $route_time_limit \
    -verbose 1

write_def [file join $stage_dir 2_route_scratch.def]
