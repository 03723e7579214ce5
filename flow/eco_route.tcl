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
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWireShapeItr_begin $shapes $wire
        while {[odb::dbWireShapeItr_next $shapes $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held as $boxes shapes, [dict size $changed] nets to route"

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
