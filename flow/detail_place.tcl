# ----------------------------------------------------------------------
# detail_place.tcl
# Repair, legalization and placed-design reports
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] bus_regions.tcl]

read_stage 7_scan_stitch

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# Every switching port meets a buffer of its own before any logic. The
# port buffers are kept as they are, because timing repair would
# otherwise trade some of them for inverters.
buffer_ports -inputs -outputs

foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell $port_buffer_cell -net $port \
        -buffer_name ${port}_port -net_name ${port}_buffered
}

foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set_dont_touch [$inst getName]
        }
    }
}

# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design

set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]
repair_timing -setup -setup_margin $placed_setup_margin

# Repaired cells join the regions they stand in
group_bus_cells [ord::get_db_block] $bus_stations
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------
# Bus stations
# ----------------------------------------------------------------------

set report_dir [file join $place_dir reports]
file mkdir $report_dir

set block       [ord::get_db_block]
set plan_boxes  [bus_plan_boxes $block]
set bus_members [bus_station_members $block $bus_stations]

set station_file [open [file join $report_dir bus_stations.txt] w]
puts $station_file [format "%-14s %-16s %9s %9s %11s" station region registers inside "worst um"]
foreach row [bus_station_rows $block $bus_stations $bus_members $plan_boxes] {
    puts $station_file [format "%-14s %-16s %9d %9d %11.2f" {*}[lrange $row 0 4]]
}
close $station_file

drop_bus_regions $block
fix_bus_stations $block $bus_stations

write_stage 8_detail_place
write_verilog [file join $place_dir ime.v]

# ----------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------

set_timing_derate -early [expr {1.0 - $timing_derate}]
set_timing_derate -late  [expr {1.0 + $timing_derate}]
estimate_parasitics -placement

set timing_file [open [file join $report_dir timing.txt] w]
puts $timing_file [format "%-24s %10.1f ps" "worst slack" [sta::worst_slack -max]]
puts $timing_file [format "%-24s %10.1f ps" "total negative slack" [sta::total_negative_slack -max]]
puts $timing_file ""

# Worst setup path per unit, by the first level of the endpoint's name,
# with the count and total of the failing ends
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 1000] {
    set pin   [get_full_name [$path_end endpoint]]
    regsub {\[[0-9]+\]$} [lindex [split [string map {\\ {}} $pin] /.] 0] {} unit
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list $slack 0 0.0 $pin]
    }
    lassign [dict get $units $unit] worst count total end
    if {$slack < $worst} {
        set worst $slack
        set end   $pin
    }
    if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list $worst $count $total $end]
}
puts $timing_file [format "%-24s %10s %8s %12s  %s" unit "wns ps" failing "tns ps" "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] worst count total end
    puts $timing_file [format "%-24s %10.1f %8d %12.1f  %s" $unit $worst $count $total $end]
}
close $timing_file

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    > [file join $report_dir worst_paths.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]

# ----------------------------------------------------------------------
# Channel use
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc cell_area_in {x1 y1 x2 y2} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set width  [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
        set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + double($width) * $height}]
        }
    }
    expr {$area / (double($x2 - $x1) * ($y2 - $y1))}
}

set current_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $current_master} {
        lappend current_boxes [$inst getBBox]
    }
}
set current_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $current_boxes]
lassign $current_boxes west_box east_box
set strip_bottom [expr {[$west_box yMin] - round($multiplier_strip * $dbu)}]

set use_file [open [file join $report_dir channels.txt] w]
puts $use_file [format "%-28s %6.1f %%" "current bank channel" \
    [expr {100 * [cell_area_in [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]}]]
puts $use_file [format "%-28s %6.1f %%" "multiplier strip" \
    [expr {100 * [cell_area_in [$west_box xMin] $strip_bottom [$east_box xMax] [$west_box yMin]]}]]
close $use_file

# ----------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the
# analysis, and the SRAM views carry no power of their own.
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

set macro_count [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
        dict incr macro_count $master
    }
}

set power_file [open [file join $report_dir drop_power.txt] w]
puts $power_file [format "%-18s %9s %10s" master instances power_mw]
dict for {master power} $macro_power {
    set count [expr {[dict exists $macro_count $master] ? [dict get $macro_count $master] : 0}]
    puts $power_file [format "%-18s %9d %10.6f" $master $count [expr {$power * 1e3}]]
}
close $power_file

foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS
}

foreach name {timing.txt channels.txt bus_stations.txt} {
    puts [read [open [file join $report_dir $name]]]
}
