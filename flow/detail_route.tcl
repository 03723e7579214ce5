# ----------------------------------------------------------------------
# detail_route.tcl
# Detailed routing on the global routing guides
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage_corners 10_global_route 1

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set report_dir [file join $stage_dir reports]
file mkdir $report_dir

# The guides are made afresh from the placement of the last stage, in a
# quarter of a minute. Guides read back from a file left 200 shorts at
# the pins of the current bank after nine passes. Detailed routing never
# starts on guides with overflow.
global_route \
    -congestion_report_file [file join $report_dir congestion_guides.rpt] \
    -verbose

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -droute_time_limit    $route_time_limit \
    -verbose 1

# ----------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------

extract_routed_parasitics
read_shift_mode
extract_routed_parasitics
report_corners [file join $report_dir timing_routed.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]

repair_routed $repair_rounds $setup_margin $routed_hold_margin $route_time_limit

report_corners [file join $report_dir timing_detail_route.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]
report_design_area

write_stage 11_detail_route
