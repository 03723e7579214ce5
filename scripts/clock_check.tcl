# ----------------------------------------------------------------------
# clock_check.tcl
# Insertion delay and skew at every register clock pin
# ----------------------------------------------------------------------

# Environment: CLOCK_DB, CLOCK_CORNER, CLOCK_LIBS, CLOCK_SDC, CLOCK_WIRES
# (placement, global_routing or extraction), CLOCK_LIMITS (clock and
# insertion delay in ps, pairs), CLOCK_SKEW_PS, CLOCK_PORT_SKEW_PS,
# CLOCK_REPORT, CLOCK_PIN_REPORT.

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_WIRES CLOCK_LIMITS
              CLOCK_SKEW_PS CLOCK_PORT_SKEW_PS CLOCK_REPORT CLOCK_PIN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock check: $name is not set"
        exit 2
    }
}

source [file join [file dirname [info script]] .. flow clock_ports.tcl]
source $::env(LAYOUT_STEPS)

foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

switch -- $::env(CLOCK_WIRES) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extraction     { extract_routed_parasitics }
    default        { puts "clock check: unknown CLOCK_WIRES $::env(CLOCK_WIRES)"; exit 2 }
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# A sink is the clock pin of a flop or an SRAM. The time taken at a pin
# lies midway between its early and late arrival, so the derates of the
# timing model do not count as skew.
set corner $::env(CLOCK_CORNER)
set sinks [dict create]
set kinds [dict create]
foreach {name limit} $::env(CLOCK_LIMITS) {
    foreach pin [clock_sinks $name] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            puts "clock check: no arrival at [get_full_name $pin]"
            exit 1
        }
        dict set sinks $name [get_full_name $pin] [expr {($early + $late) / 2.0}]
        set kind flop
        if {[is_sram [get_cells -of_objects $pin]]} {
            set kind sram
        }
        dict set kinds [get_full_name $pin] $kind
    }
}

# ----------------------------------------------------------------------
# Every pin
# ----------------------------------------------------------------------

set pin_report [open $::env(CLOCK_PIN_REPORT) w]
puts $pin_report [format "%-10s %-6s %-5s %9s  %s" clock corner kind "delay ps" pin]
dict for {name times} $sinks {
    foreach {pin time} [lsort -real -stride 2 -index 1 $times] {
        puts $pin_report [format "%-10s %-6s %-5s %9.1f  %s" $name $corner [dict get $kinds $pin] $time $pin]
    }
}
close $pin_report

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

set report [open $::env(CLOCK_REPORT) w]
set failed 0
set line [format "%-10s %-6s %7s %9s %9s %9s %9s %9s  %s" \
              clock corner sinks "min ps" "max ps" "limit ps" "skew ps" "limit ps" result]
puts $report $line
puts $line

foreach {name limit} $::env(CLOCK_LIMITS) {
    if {![dict exists $sinks $name]} {
        puts "clock check: no sinks on clock $name"
        set failed 1
        continue
    }
    set times  [dict get $sinks $name]
    set sorted [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $sorted 0 1] first_pin first
    lassign [lrange $sorted end-1 end] last_pin last
    set skew   [expr {$last - $first}]
    set result pass
    if {$last > $limit || $skew > $::env(CLOCK_SKEW_PS)} {
        set result FAIL
        set failed 1
    }
    set line [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
                  $name $corner [dict size $times] $first $last $limit \
                  $skew $::env(CLOCK_SKEW_PS) $result]
    puts $report $line
    puts $line
    puts $report "    earliest $first_pin"
    puts $report "    latest   $last_pin"
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Flops on a path to or from a port with a delay, against their own mean
# arrival, as sign-off counts them
puts $report ""
set line [format "%-10s %-6s %7s %9s %9s %9s  %s" \
              clock corner ports "mean ps" "off ps" "limit ps" result]
puts $report $line
puts $line
foreach {name limit} $::env(CLOCK_LIMITS) {
    set times {}
    dict for {label pin} [port_registers $name] {
        dict set times [get_full_name $pin] [dict get $sinks $name [get_full_name $pin]]
    }
    if {![dict size $times]} {
        puts "clock check: no port registers on clock $name"
        set failed 1
        continue
    }
    set centre [mean [dict values $times]]
    set farthest 0.0
    set farthest_pin ""
    dict for {pin time} $times {
        if {abs($time - $centre) >= $farthest} {
            set farthest     [expr {abs($time - $centre)}]
            set farthest_pin $pin
        }
    }
    set result pass
    if {$farthest > $::env(CLOCK_PORT_SKEW_PS)} {
        set result FAIL
        set failed 1
    }
    set line [format "%-10s %-6s %7d %9.1f %9.1f %9.1f  %s" \
                  $name $corner [dict size $times] $centre $farthest $::env(CLOCK_PORT_SKEW_PS) $result]
    puts $report $line
    puts $line
    puts $report "    farthest $farthest_pin"
}
close $report

exit $failed
