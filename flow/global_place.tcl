# ----------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement and bus station regions
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] bus_regions.tcl]

read_stage 5_spares

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

# ----------------------------------------------------------------------
# Bus station regions
# ----------------------------------------------------------------------

# The regions are set on the free placement, and legalization then moves
# the station registers into them. A second global placement with the
# regions moved cells by a median of 4 to 12 um and added 11% of wire.
create_bus_regions [ord::get_db_block] $bus_stations $bus_region_margin
detailed_placement

write_stage 6_global_place
