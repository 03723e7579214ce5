# ----------------------------------------------------------------------
# eco_route.tcl
# Incremental routing of the nets that the edit touched
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

read_stage_corners 1_edit 1

set block [ord::get_db_block]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

set file [open [file join $stage_dir 1_edit.nets]]
set touched [split [string trim [read $file]] "\n"]
close $file

# Only the touched nets lose their wires. Every other net keeps its
# routing, and the supply layers are never routed. Without
# -allow_congestion the incremental route stops on any overflow, so
# detailed routing never starts on it.
global_route -start_incremental
eco_reroute $touched
global_route -end_incremental \
    -congestion_report_file [file join $report_dir congestion_route.rpt]

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           [file join $report_dir route_drc.rpt] \
    -droute_time_limit    $route_time_limit \
    -verbose 1

extract_routed_parasitics
read_shift_mode
extract_routed_parasitics
report_corners [file join $report_dir timing_route.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]

write_stage 2_route
