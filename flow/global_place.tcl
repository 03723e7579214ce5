# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 5_scan_swap

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

write_stage 6_global_place
