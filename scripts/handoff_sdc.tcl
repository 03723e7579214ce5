# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Standalone constraints of one mode at one corner
# ----------------------------------------------------------------------

foreach name {SDC_LIBS SDC_DB SDC_SPEF SDC_MODE_FILE SDC_TITLE SDC_FILE SDC_VIEWS_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff sdc: $name is not set"
        exit 2
    }
}

foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(SDC_DB)

# The budgets follow the tree, so the wires are read ahead of the
# constraints, and again after them because set_load leaves the reduced
# nets stale.
read_spef $::env(SDC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_MODE_FILE)
read_spef $::env(SDC_SPEF)

set held_file $::env(SDC_FILE).held
write_sdc -digits 3 $held_file

# ----------------------------------------------------------------------
# Logical lines
# ----------------------------------------------------------------------

set file [open $held_file]
set lines {}
set pending ""
foreach line [split [read $file] \n] {
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1]
        continue
    }
    lappend lines [regsub -all {\s+} "$pending$line" " "]
    set pending ""
}
close $file
file delete $held_file

# ----------------------------------------------------------------------
# Reference pins as numbers
# ----------------------------------------------------------------------

# A reference pin moves the port's clock edge to that register's own
# arrival: the late one for input -max and output -min, the early one for
# input -min and output -max. The value written counts from the clock's
# own edge instead, so an input adds the arrival and an output takes it
# off. The outside shares no clock path with the block, so no number may
# earn reconvergence credit. A generated clock brings the latency up to
# its source pin to its ports, and the timer credits that common part
# back, so the number takes off the source latency of the other side.
proc clock_arrival {pin_name side} {
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
        error "pin $pin_name not found"
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        error "pin $pin_name has no clock arrival"
    }
    return $arrival
}

proc source_arrival {clock_name side} {
    set clock [get_clocks $clock_name]
    if {![get_property $clock is_generated]} {
        return 0.0
    }
    set source [get_property $clock sources]
    return [clock_arrival [get_full_name $source] $side]
}

set references {}
set converted {}
foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$} \
             $line -> command value before pin_name after]} {
        if {[regexp -- {-clock_fall|-rise|-fall} "$before$after"]} {
            error "unexpected edge option in: $line"
        }
        if {[regexp -- {-max} $before]} {
            set late [expr {$command eq "set_input_delay"}]
        } elseif {[regexp -- {-min} $before]} {
            set late [expr {$command eq "set_output_delay"}]
        } else {
            error "delay without -min or -max in: $line"
        }
        if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $before -> clock_name]} {
            error "delay without a clock in: $line"
        }
        set side  [expr {$late ? "max" : "min"}]
        set other [expr {$late ? "min" : "max"}]
        set arrival [expr {[clock_arrival $pin_name $side] - [source_arrival $clock_name $other]}]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        set line [format "%s %.3f %s%s" $command [expr {$value + $sign * $arrival}] $before $after]
        dict set references $pin_name 1
    }
    lappend converted $line
}
if {[dict size $references] == 0} {
    puts "handoff sdc: no reference pin in $::env(SDC_MODE_FILE), so no budget was converted"
}

# ----------------------------------------------------------------------
# Port lists
# ----------------------------------------------------------------------

# Port lines that differ only in the port are joined, and a bus whose
# bits all share one line is written as name[*].
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> base]} {
        dict incr bus_width $base
    }
}

proc port_list {names} {
    global bus_width
    set bits {}
    set order {}
    foreach name $names {
        if {[regexp {^(.*)\[[0-9]+\]$} $name -> base]} {
            dict incr bits $base
            set key $base\[*\]
        } else {
            set key $name
        }
        if {$key ni $order} {
            lappend order $key
        }
    }
    set result {}
    foreach key $order {
        set base [string range $key 0 end-3]
        if {[string match {*\[\*\]} $key] && [dict get $bits $base] == [dict get $bus_width $base]} {
            lappend result $key
        } elseif {[string match {*\[\*\]} $key]} {
            foreach name $names {
                if {[string match "$base\\\[*\\\]" $name]} {
                    lappend result $name
                }
            }
        } else {
            lappend result $key
        }
    }
    return $result
}

set groups {}
set output {}
foreach line $converted {
    if {[regexp {^(set_\S+ [^\[]*(?:\[get_(?:clocks|lib_cells|pins) \{[^\}]*\}\][^\[]*)*)\[get_ports \{([^\}]*)\}\]$} \
             $line -> head port]} {
        if {![dict exists $groups $head]} {
            lappend output [list group $head]
        }
        dict lappend groups $head $port
    } else {
        lappend output [list line $line]
    }
}

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

# The timing views are written without the port drivers, since a view
# counts the driver into every arc and the top brings its own.
proc write_constraints {file_name title skipped} {
    global output groups
    set ruler "# [string repeat - 70]"
    set file [open $file_name w]
    puts $file $ruler
    puts $file "# [file tail $file_name]"
    puts $file "# $title"
    puts $file $ruler
    puts $file ""
    puts $file "# Times in ps, capacitances in fF"

    set in_banner 0
    set section ""
    foreach entry $output {
        lassign $entry kind text
        if {[lindex [split $text] 0] in $skipped} {
            continue
        }
        if {$section ne "" && ![regexp {^#} $text] && $text ne ""} {
            puts $file ""
            puts $file $ruler
            puts $file "# $section"
            puts $file $ruler
            puts $file ""
            set section ""
        }
        if {$kind eq "group"} {
            set ports [port_list [dict get $groups $text]]
            set single "$text\[get_ports \{[join $ports]\}\]"
            if {[string length $single] <= 100} {
                puts $file $single
                continue
            }
            puts $file "$text\[get_ports \{"
            set row ""
            foreach port $ports {
                if {$row ne "" && [string length $row] + [string length $port] > 96} {
                    puts $file "    $row"
                    set row ""
                }
                append row [expr {$row eq "" ? "" : " "}] $port
            }
            puts $file "    $row"
            puts $file "\}\]"
            continue
        }

        # The timer's banners and rulers give way to the project's own.
        if {[regexp {^#+$} $text]} {
            set in_banner [expr {!$in_banner}]
            continue
        }
        if {$in_banner} {
            if {[regexp {^# (.+)$} $text -> title] && $title ne "Created by write_sdc"} {
                set section $title
            }
            continue
        }
        if {[regexp {^#} $text] || $text eq ""} {
            continue
        }
        puts $file $text
    }
    close $file
}

write_constraints $::env(SDC_FILE) $::env(SDC_TITLE) {}
write_constraints $::env(SDC_VIEWS_FILE) "$::env(SDC_TITLE), no port drivers" {set_driving_cell}

puts "handoff sdc: wrote $::env(SDC_FILE), [dict size $references] reference pins converted"
