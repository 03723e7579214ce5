# ----------------------------------------------------------------------
# handoff_read.tcl
# Hand-off views read back as the top will
# ----------------------------------------------------------------------

foreach name {READ_KIND READ_LIBS READ_SDC READ_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff read: $name is not set"
        exit 2
    }
}
set kind $::env(READ_KIND)

foreach lib $::env(READ_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The model session wraps the timing view in a top of the same ports, so
# that the constraints of the block apply to it unchanged.
proc port_declarations {netlist} {
    set file [open $netlist]
    set lines {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s*)?(\S+);} $line -> direction range name]} {
            lappend lines [list $direction [string trim $range] $name]
        } elseif {[llength $lines] > 0 && ![regexp {^\s*(input|output|wire)\s} $line]} {
            break
        }
    }
    close $file
    return $lines
}

# The view holds the paths of a divided clock as arcs of its master. The
# wrapper times the divided ports on the master over as many cycles as
# the divider takes, with their inputs moved by the divider's source
# latency as the flat session counts it, reconvergence credit included.
# Derates on the block's own cells are dropped, since the wrapper has
# none of them.
proc read_model_constraints {file_name sources} {
    set file [open $file_name]
    set text [read $file]
    close $file

    set kept {}
    set divided {}
    set cycles {}
    set masters {}
    set port_clocks {}
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set words [string trim $command]
        set command ""
        if {$words eq "" || [string index $words 0] eq "#"} {
            continue
        }
        set command_name [lindex [split $words] 0]
        if {$command_name eq "create_clock" && [regexp -- {-name (\S+) .*\[get_ports \{(\S+)\}\]$} $words -> clock_name port]} {
            dict set port_clocks $port $clock_name
        }
        if {$command_name eq "create_generated_clock"} {
            if {![regexp -- {-name (\S+)} $words -> clock_name]
                || ![regexp -- {-source \[get_ports \{(\S+)\}\]} $words -> master]} {
                puts "handoff read: cannot follow: $words"
                exit 1
            }
            if {![dict exists $port_clocks $master]} {
                puts "handoff read: no clock on $master for $clock_name"
                exit 1
            }
            dict set masters $clock_name [dict get $port_clocks $master]
            if {[regexp -- {-edges \{([0-9]+) [0-9]+ ([0-9]+)\}} $words -> first third]} {
                dict set cycles $clock_name [expr {($third - $first) / 2}]
            } elseif {[regexp -- {-divide_by ([0-9]+)} $words -> factor]} {
                dict set cycles $clock_name $factor
            } else {
                puts "handoff read: cannot follow: $words"
                exit 1
            }
            continue
        }
        if {$command_name eq "set_timing_derate" && [string match *get_lib_cells* $words]} {
            continue
        }
        foreach clock_name [dict keys $cycles] {
            if {$command_name in {set_clock_uncertainty set_propagated_clock}
                && [regexp "(^| |\\\{)${clock_name}(\$| |\\\})" $words]} {
                set words ""
                break
            }
            set clock_words "\[get_clocks \{$clock_name\}\]"
            if {[string first $clock_words $words] >= 0 && $command_name eq "set_input_delay"} {
                if {![dict exists $sources $clock_name]} {
                    puts "handoff read: no source latency of $clock_name in the flat figures"
                    exit 1
                }
                lassign [dict get $sources $clock_name] late early
                set shift [expr {[string match "* -max *" $words] ? $early : $late}]
                regexp {^(\S+) (\S+) (.*)$} $words -> head value tail
                set words [format "%s %.3f %s" $head [expr {$value + $shift}] $tail]
            }
            if {[string first $clock_words $words] >= 0} {
                set master_words "\[get_clocks \{[dict get $masters $clock_name]\}\]"
                set words [string map [list $clock_words $master_words] $words]
                if {![regexp {\[get_ports \{(.*)\}\]$} $words -> ports]} {
                    puts "handoff read: no ports in: $words"
                    exit 1
                }
                foreach port $ports {
                    dict set divided $port [dict get $cycles $clock_name]
                }
            }
        }
        if {$words ne ""} {
            lappend kept $words
        }
    }
    foreach words $kept {
        uplevel #0 $words
    }
    # The timer reads each exception command's own text as a list, so the
    # hold count is worked out ahead of the call.
    dict for {port count} $divided {
        set object [get_ports $port]
        set hold_count [expr {$count - 1}]
        if {[get_property [lindex $object 0] direction] eq "input"} {
            set_multicycle_path $count -setup -from $object
            set_multicycle_path $hold_count -hold -from $object
        } else {
            set_multicycle_path $count -setup -to $object
            set_multicycle_path $hold_count -hold -to $object
        }
    }
}

switch -- $kind {
    slack - ports {
        foreach name {READ_NETLIST READ_SPEF READ_TOP} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                puts "handoff read: $name is not set"
                exit 2
            }
        }
        read_verilog $::env(READ_NETLIST)
        link_design $::env(READ_TOP)
        read_spef $::env(READ_SPEF)
        read_sdc $::env(READ_SDC)
    }
    model {
        foreach name {READ_NETLIST READ_TOP READ_WRAPPER READ_FLAT} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                puts "handoff read: $name is not set"
                exit 2
            }
        }
        set ports [port_declarations $::env(READ_NETLIST)]
        if {[llength $ports] == 0} {
            puts "handoff read: no port declarations in $::env(READ_NETLIST)"
            exit 1
        }
        set file [open $::env(READ_WRAPPER) w]
        puts $file "module $::env(READ_TOP)_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
        foreach port $ports {
            lassign $port direction range name
            puts $file "  $direction $range $name;"
        }
        puts $file "  $::env(READ_TOP) u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 2] [lindex $port 2]}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $::env(READ_WRAPPER)
        link_design $::env(READ_TOP)_top

        set flat {}
        set sources {}
        set file [open $::env(READ_FLAT)]
        while {[gets $file line] >= 0} {
            lassign [split $line \t] name figure_kind late early
            if {$figure_kind eq "source"} {
                dict set sources $name [list $late $early]
            } else {
                dict set flat $name [list $figure_kind $late $early]
            }
        }
        close $file
        if {[dict size $flat] == 0} {
            puts "handoff read: no port figures in $::env(READ_FLAT)"
            exit 1
        }
        read_model_constraints $::env(READ_SDC) $sources
    }
    default {
        puts "handoff read: unknown READ_KIND $kind"
        exit 2
    }
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# An input is judged by its setup and hold slack, which under the same
# constraints differ only by the view's check times. An output is judged
# by its clock-to-output times, early and late. A side that is not timed
# must be untimed in both sessions.
set skipped_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}

# A port bounded only by a delay that ignores clock latency (the resets)
# stands in the view as a setup arc to the clock, which holds the
# latency, so the two sessions cannot be held to one figure.
set file [open $::env(READ_SDC)]
foreach line [split [read $file] \n] {
    if {[string match "set_max_delay*-ignore_clock_latency*" $line]} {
        foreach {- name} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
            lappend skipped_ports {*}$name
        }
    }
}
close $file

# The timer gives an input that drives nothing, or one held by case
# analysis, its own input delay as a slack, so such ports are left out.
proc port_figures {} {
    set figures {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $::skipped_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
            continue
        }
        set pins [[sta::get_port_pin $port] connected_pin_iterator]
        set connections 0
        while {[$pins has_next]} {
            $pins next
            incr connections
        }
        $pins finish
        if {$connections < 2} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set late  [get_property $port slack_max]
            set early [get_property $port slack_min]
            set kind  slack
        } else {
            set pin   [sta::get_port_pin $port]
            set late  [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
            set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
            set kind  arrival
        }
        set values {}
        foreach value [list $late $early] {
            lappend values [expr {$value eq "" || abs($value) > 1e6 ? "none" : $value}]
        }
        if {$values ne {none none}} {
            dict set figures $name [concat $kind $values]
        }
    }
    return $figures
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $::env(READ_REPORT) w]
set failed 0

switch -- $kind {
    slack {
        set label "$::env(READ_MODE)\t$::env(READ_CORNER)"
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts $report [format "slack\t%s\t%.1f\t%.1f" $label $setup $hold]

        # Clock gates drive a clock and are no sinks. A sink's time lies
        # midway between its early and late arrival.
        foreach clock [all_clocks] {
            set times {}
            set early {}
            set late  {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set cell [get_cells -of_objects $pin]
                set gate 0
                foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                    if {[get_property $out is_clock]} {
                        set gate 1
                    }
                }
                set min [get_property $pin arrival_min_rise]
                set max [get_property $pin arrival_max_rise]
                if {$gate || $min eq "" || $max eq "" || abs($max) > 1e6} {
                    continue
                }
                lappend times [expr {($min + $max) / 2.0}]
                lappend early $min
                lappend late  $max
            }
            if {[llength $times] == 0} {
                continue
            }
            puts $report [format "latency\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $label [get_name $clock] \
                [llength $times] [tcl::mathfunc::min {*}$early] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$late]]
        }
    }
    ports {
        dict for {name figure} [port_figures] {
            puts $report [join [concat [list $name] $figure] \t]
        }
        foreach clock [all_clocks] {
            if {[get_property $clock is_generated]} {
                set source [get_full_name [get_property $clock sources]]
                puts $report [join [list [get_name $clock] source \
                    [get_property [get_pins $source] arrival_max_rise] \
                    [get_property [get_pins $source] arrival_min_rise]] \t]
            }
        }
    }
    model {
        set tolerance $::env(READ_TOLERANCE_PS)
        set model [port_figures]
        set worst {slack {0 ""} arrival {0 ""}}
        set over 0
        dict for {name figure} $flat {
            lassign $figure figure_kind late early
            if {![dict exists $model $name]} {
                puts $report "missing\t$name"
                incr over
                continue
            }
            lassign [dict get $model $name] - model_late model_early
            foreach side {late early} model_value [list $model_late $model_early] flat_value [list $late $early] {
                if {$model_value eq "none" && $flat_value eq "none"} {
                    continue
                }
                if {$model_value eq "none" || $flat_value eq "none"} {
                    puts $report "unmatched\t$name\t$figure_kind\t$side\t$flat_value\t$model_value"
                    incr over
                    continue
                }
                set difference [expr {$model_value - $flat_value}]
                if {abs($difference) > abs([lindex [dict get $worst $figure_kind] 0])} {
                    dict set worst $figure_kind [list $difference "$name $side"]
                }
                if {abs($difference) > $tolerance} {
                    puts $report [format "over\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name $figure_kind $side $flat_value $model_value $difference]
                    incr over
                }
            }
        }
        dict for {figure_kind entry} $worst {
            lassign $entry difference where
            puts $report [format "worst\t%s\t%s\t%.1f\t%s" $::env(READ_CORNER) $figure_kind $difference $where]
        }
        puts $report [format "ports\t%s\t%d\t%d\t%.1f" $::env(READ_CORNER) [dict size $flat] $over $tolerance]
        if {$over > 0} {
            set failed 1
        }
    }
}
close $report

set file [open $::env(READ_REPORT)]
puts [read $file]
close $file
exit $failed
