# ----------------------------------------------------------------------
# clock_check.tcl
# Insertion delay and skew at every register clock pin
# ----------------------------------------------------------------------

# Environment: CLOCK_DB, CLOCK_CORNER, CLOCK_LIBS, CLOCK_SDC, CLOCK_WIRES
# (placement, global_routing or extraction), CLOCK_LIMITS (clock and
# insertion delay in ps, pairs), CLOCK_SKEW_PS, CLOCK_REPORT.

foreach name {CLOCK_DB CLOCK_CORNER CLOCK_LIBS CLOCK_SDC CLOCK_WIRES CLOCK_LIMITS CLOCK_SKEW_PS CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock check: $name is not set"
        exit 2
    }
}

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
    extraction     { extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules }
    default        { puts "clock check: unknown CLOCK_WIRES $::env(CLOCK_WIRES)"; exit 2 }
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# A sink is the clock pin of a flop or an SRAM. Clock gates drive a
# clock, so they are stations of the tree and no sinks. The time taken at
# a pin lies midway between its early and late arrival, so the derates
# of the timing model do not count as skew.
proc drives_clock {cell} {
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out is_clock]} {
            return 1
        }
    }
    return 0
}

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

set sinks [dict create]
set srams {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[drives_clock $cell]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq "" || abs($late) > 1e6} {
            puts "clock check: no arrival at [get_full_name $pin]"
            exit 1
        }
        set time [expr {($early + $late) / 2.0}]
        dict set sinks $name [get_full_name $pin] $time
        if {[get_property $cell ref_name] in $macro_masters} {
            lappend srams [format "%-10s %9.1f  %s" $name $time [get_full_name $pin]]
        }
    }
}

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
                  $name $::env(CLOCK_CORNER) [dict size $times] $first $last $limit \
                  $skew $::env(CLOCK_SKEW_PS) $result]
    puts $report $line
    puts $line
    puts $report "    earliest $first_pin"
    puts $report "    latest   $last_pin"
}

# SRAM clock pins, one line each
puts $report ""
puts $report [join $srams \n]
close $report

exit $failed
