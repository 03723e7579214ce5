# ----------------------------------------------------------------------
# eco_repair.tcl
# Timing repair of the routed ECO with new buffers only
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

read_stage_corners 2_route 1

set block [ord::get_db_block]
set report_dir [file join $stage_dir reports]
file mkdir $report_dir
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# Timing is judged on extracted wires. On global routing estimates the
# whole block read 57 ps worse at SS than extracted, and a repair there
# buffered nets that the ECO never touched.
extract_routed_parasitics
read_shift_mode
extract_routed_parasitics
report_corners [file join $report_dir timing_before_repair.txt]
set shift_hold [worst_slack -min -scene shift_fast]
puts [format "shift mode hold %.1f" $shift_hold]

# Cells of the start database and of the edit keep their size and
# place, so repair can only add buffers.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
}

global_route -start_incremental

set setup [worst_slack -max -corner slow]
set hold  [expr {min([worst_slack -min -corner fast], $shift_hold)}]
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
if {$hold < 0} {
    unset_dont_use $hold_delay_cells
    repair_hold 0
    set_dont_use $hold_delay_cells
}

# New buffers are legalized with every other cell locked, and their nets
# routed again.
set touched {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        $inst setPlacementStatus LOCKED
        continue
    }
    incr added
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
puts "eco: $added repair cells added"
if {$added > 0} {
    detailed_placement
    check_placement -verbose
}
dict for {name status} $before {
    set inst [$block findInst $name]
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
}

eco_reroute [lsort -unique $touched]
global_route -end_incremental \
    -congestion_report_file [file join $report_dir congestion_repair.rpt]
if {$added > 0} {
    detailed_route \
        -bottom_routing_layer $signal_bottom \
        -top_routing_layer    $signal_top \
        -output_drc           [file join $report_dir repair_drc.rpt] \
        -droute_time_limit    $route_time_limit \
        -verbose 1
}

extract_routed_parasitics
read_shift_mode
extract_routed_parasitics
report_corners [file join $report_dir timing_after_repair.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]

set file [open [file join $report_dir repair.txt] w]
puts $file "added $added"
close $file

write_stage 3_repair
