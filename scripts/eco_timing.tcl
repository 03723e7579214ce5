# ----------------------------------------------------------------------
# eco_timing.tcl
# Slack of the ECO's nets under sign-off's timer
# ----------------------------------------------------------------------

# Environment: TIMING_LEFS, TIMING_DEF, TIMING_SPEF, TIMING_LIBS,
# TIMING_SDC, TIMING_CHECK (max or min), TIMING_NETS (one net a line),
# TIMING_REPORT. One corner and one mode a session, as sign-off times
# them.

foreach name {TIMING_LEFS TIMING_DEF TIMING_SPEF TIMING_LIBS TIMING_SDC TIMING_CHECK TIMING_NETS TIMING_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco timing: $name is not set"
        exit 2
    }
}

foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

set check $::env(TIMING_CHECK)
set file [open $::env(TIMING_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file

set report [open $::env(TIMING_REPORT) w]
# The worst slack comes in the SDC's unit (ps), a path's slack in seconds.
puts $report [format "worst %-3s %10.1f ps" $check [worst_slack -$check]]

# Worst path through each net of the change. A net with no timed path
# through it (a tie net, say) is listed as such.
foreach name [lsort $names] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report [format "net %-40s missing" $name]
        continue
    }
    set paths [find_timing_paths -through $net -path_delay $check -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "net %-40s untimed" $name]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "net %-40s %10.1f ps  %s" $name [expr {[$path slack] * 1e12}] \
                      [get_full_name [[$path vertex] pin]]]
}
close $report

set file [open $::env(TIMING_REPORT)]
puts [read $file]
close $file
