# ----------------------------------------------------------------------
# clock_ports.tcl
# Port registers and clock arrival at register pins
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Ports with a delay
# ----------------------------------------------------------------------

# The ports are read back from the constraints as the timer holds them,
# so that a port budget added to the SDC joins the set without a list
# here. Ports held by case analysis carry no paths and are left out.
proc delayed_ports {} {
    set sdc_file [file tempfile sdc_name ime_ports.sdc]
    close $sdc_file
    write_sdc $sdc_name
    set sdc_file [open $sdc_name]
    set lines [split [read $sdc_file] \n]
    close $sdc_file
    file delete $sdc_name

    set delayed {}
    set constant {}
    foreach line $lines {
        if {![regexp {\[get_ports (?:\{([^\}]*)\}|(\S+))\]} $line -> braced bare]} {
            continue
        }
        set names [string cat $braced $bare]
        if {[string match set_case_analysis* $line]} {
            lappend constant {*}$names
        } elseif {[regexp {^set_(input|output)_delay } $line]} {
            lappend delayed {*}$names
        }
    }
    set ports {}
    foreach name [lsort -unique $delayed] {
        if {$name ni $constant} {
            lappend ports $name
        }
    }
    return $ports
}

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

proc is_sram {cell} {
    [[sta::sta_to_db_inst $cell] getMaster] isBlock
}

# Clock pins of the rising-edge registers of a clock. SRAMs are sinks
# unless macros is 0. Clock gates and dividers drive a clock and are
# stations of the tree, not sinks.
proc clock_sinks {clock {macros 1}} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {!$macros && [is_sram $cell]} {
            continue
        }
        set drives_clock 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $out is_clock]} {
                set drives_clock 1
            }
        }
        if {!$drives_clock} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Flop clock pins of a clock that start or end a path at a port with a
# delay, with names as keys
proc port_registers {clock} {
    set ports [get_ports [delayed_ports]]
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]

    set on_port {}
    if {[llength $inputs]} {
        foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
            dict set on_port [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
            if {[get_property $pin is_port]} {
                continue
            }
            dict set on_port [get_full_name [get_cells -of_objects $pin]] 1
        }
    }

    set registers {}
    foreach pin [clock_sinks $clock 0] {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $on_port $name]} {
            dict set registers $name $pin
        }
    }
    return $registers
}

# ----------------------------------------------------------------------
# Arrival
# ----------------------------------------------------------------------

# Clock arrival of the rising edge at a register pin in ps, midway
# between early and late, so that the derates do not count as skew. An
# empty corner times a session of one corner.
proc clock_arrival {pin clock {corner ""}} {
    set scene {}
    if {$corner ne ""} {
        set scene [list -scene $corner]
    }
    with_output_to_variable text {report_arrival {*}$scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
