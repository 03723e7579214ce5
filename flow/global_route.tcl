# ----------------------------------------------------------------------
# global_route.tcl
# Global routing, congestion report and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage_corners 9_cts 1

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set report_dir [file join $stage_dir reports]
file mkdir $report_dir

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

global_route \
    -congestion_report_file [file join $report_dir congestion.rpt] \
    -allow_congestion \
    -verbose

# ----------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
read_shift_mode
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_hold    $route_hold_margin
set_dont_use   $hold_delay_cells

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Final route
# ----------------------------------------------------------------------

# All nets are routed again after the repair. An incremental route of
# the changed nets kept 10 ps more setup, but its placement left a dozen
# shorts at the pins of the east current bank macro that the detailed
# router did not clear in fourteen passes. No repair follows this route,
# so it fails the stage on overflow.
global_route \
    -congestion_report_file [file join $report_dir congestion_final.rpt] \
    -verbose

estimate_parasitics -global_routing
report_design_area

write_stage 10_global_route
write_guides [file join $stage_dir 10_global_route.guide]
report_corners [file join $report_dir timing_global_route.txt]
