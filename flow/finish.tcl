# ----------------------------------------------------------------------
# finish.tcl
# Fill, final checks and the hand-off database
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage_corners 11_power_recovery 1

set final_dir  $::env(FINAL_DIR)
set report_dir [file join $stage_dir reports]
file mkdir $final_dir $report_dir

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

# Plain fillers carry only the rails, so they can go in after routing.
# Rows of each threshold flavour take that flavour's fillers.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The kit has no antenna rules, so this count must come out zero.
set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "finish: $antennas antenna violations"

check_routed_rules [file join $report_dir drc.rpt]

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------
# Hand-off database
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_stage 12_finish
write_db      [file join $final_dir ime.odb]
write_def     [file join $final_dir ime.def]
write_verilog [file join $final_dir ime.v]

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

extract_routed_parasitics
write_spef [file join $final_dir ime.spef]

report_corners [file join $report_dir timing.txt]

report_checks -path_delay max -corner slow -group_path_count 5 -digits 1 \
    > [file join $report_dir worst_setup.txt]
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > [file join $report_dir worst_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir electrical.txt]

# ----------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------

set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

set block [ord::get_db_block]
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
    analyze_power_grid -net $net -corner slow -source_type STRAPS
}
