# ----------------------------------------------------------------------
# power.tcl
# Rails, M9 straps and macro hookup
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

add_pdn_connect -grid core -layers {M1 M2}
# The 18 nm rails set the drop, so the straps stand close. Stacks of four
# cut columns leave most of the vertical tracks under a strap free.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAM supplies are M4 stripes across each macro, reached by stacks
# from the M9 straps. M8 carries no straps: it runs parallel to both the
# rails and these stripes, so a strap of one net there cuts every stack
# of the other net beneath it. The grid has no halo, so the row next to
# a macro keeps its stacks.
define_pdn_grid -name macros -macro -voltage_domains Core \
    -cells [list $window_master $current_master $stats_master]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_power
