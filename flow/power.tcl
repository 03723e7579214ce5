# ----------------------------------------------------------------------
# power.tcl
# Rails, M8 and M9 straps, via stacks and macro hookup
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 3_pins

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# One VDD and one VSS strap sit a quarter pitch either side of the window
# channel's centre, since the rows there have no other way up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set window_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $window_master} {
        lappend window_boxes [expr {double([[$inst getBBox] xMax]) / $dbu}] \
                             [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
set window_boxes  [lsort -real $window_boxes]
set core_left     [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set window_centre [expr {([lindex $window_boxes 0] + [lindex $window_boxes end]) / 2}]
set strap_offset  [expr {fmod($window_centre - $core_left - $strap_pitch / 4 - $strap_width / 2, $strap_pitch)}]

add_pdn_stripe -grid core -layer M9 -width $strap_width \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch \
    -offset $strap_offset

# The strap phase leaves the first 4 um of the core without a strap, and
# the port buffers at the west edge draw more current than any other
# cells on the rails. One more VDD strap lies on the core edge, which
# shortens the VDD rail ends there from 7.35 um to 0.6 um. The grid
# generator drops a strap within about 2 um of another, so the VSS rail
# ends keep their 4.65 um to the first VSS strap.
set first_left [expr {$strap_offset - $strap_width / 2}]
while {$first_left < 0} {
    set first_left [expr {$first_left + $strap_pitch}]
}
if {$first_left - $strap_width >= $edge_strap_spacing} {
    add_pdn_stripe -grid core -layer M9 -width $strap_width -nets VDD \
        -pitch $strap_pitch -offset [expr {$strap_width / 2}] -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
# The single cuts of V2 to V5 set most of the drop. Stacks of four
# cut columns leave most of the vertical tracks under a strap free.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAM supplies are M4 stripes across each macro, reached by stacks
# from the M9 straps. The grid has no halo, so the row next to a macro
# keeps its stacks.
define_pdn_grid -name macros -macro -voltage_domains Core \
    -cells [list $window_master $current_master $stats_master]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

pdngen

# ----------------------------------------------------------------------
# M8 under the straps
# ----------------------------------------------------------------------

# Each M9 strap gets an M8 strap of the same outline, drawn here because
# the grid generator takes an M8 grid shape as an obstruction to the
# stacks through it. The strap replaces the M8 patches of the stacks
# beneath, which are 40 nm wide and break the width rules of M8, and some
# of which overhang the strap by 22 nm at macro edges, a short step that
# breaks the minimum step of M8. Every via of a stack lies inside its
# strap, so no patch is needed. The strap lies 1.5 um from the other
# net's strap, beyond the 1 um of M8.S.8, and the V8 cuts of the stacks
# join it to M9 every 0.54 um.
set m8 [[ord::get_db_tech] findLayer M8]
foreach net_name {VDD VSS} {
    set swire  [lindex [[$block findNet $net_name] getSWires] 0]
    set straps {}
    set patches {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            continue
        }
        switch [[$box getTechLayer] getName] {
            M9 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            M8 { lappend patches $box }
        }
    }

    set replaced 0
    foreach box $patches {
        foreach strap $straps {
            lassign $strap x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                odb::dbSBox_destroy $box
                incr replaced
                break
            }
        }
    }
    foreach strap $straps {
        odb::dbSBox_create $swire $m8 {*}$strap STRIPE
    }
    puts [format "M8 straps of %s: %d, replacing %d of %d patches" $net_name \
              [llength $straps] $replaced [llength $patches]]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_power
