# ----------------------------------------------------------------------
# handoff_view.tcl
# Timing view of the finished block at one corner
# ----------------------------------------------------------------------

foreach name {VIEW_LIBS VIEW_NETLIST VIEW_TOP VIEW_SPEF VIEW_SDC VIEW_LIBRARY VIEW_FILE VIEW_ADJUST_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff view: $name is not set"
        exit 2
    }
}

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------
# Generated clocks
# ----------------------------------------------------------------------

# The writer relates each clock's arcs to the block pins that the clock
# is defined on, so the ports of a clock generated inside the block get
# no arcs at all. Every generated clock is deleted, and its registers are
# timed on the master through their gate. This holds only for a clock
# that rises with its master. The port delays go with the clock, so its
# inputs are given a delay on the master, whose value the figures below
# do not depend on.
set constrained {}
foreach port [all_inputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "" && abs($slack) < 1e6} {
        lappend constrained [get_full_name $port]
    }
}

set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
sta::update_generated_clks
set masters {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    set first_edge [lindex [$clock waveform] 0]
    if {abs($first_edge) > 1e-15} {
        puts "handoff view: [get_name $clock] rises at $first_edge s, not with its master"
        exit 1
    }
    set name [get_name $clock]
    if {![regexp "create_generated_clock -name $name -source \\\[get_ports \\{?(\\S+?)\\}?\\\]" $text -> source]} {
        puts "handoff view: no source port of $name in $::env(VIEW_SDC)"
        exit 1
    }
    set master ""
    foreach other [all_clocks] {
        if {![get_property $other is_generated] && $source in [get_full_name [get_property $other sources]]} {
            set master [get_name $other]
        }
    }
    if {$master eq ""} {
        puts "handoff view: no clock on $source, the source of $name"
        exit 1
    }
    dict set masters $master 1
    puts "handoff view: $name timed on $master"
    delete_generated_clock $clock
}
if {[dict size $masters] > 1} {
    puts "handoff view: generated clocks of several masters ([dict keys $masters])"
    exit 1
}

foreach name $constrained {
    set slack [get_property [get_ports $name] slack_max]
    if {$slack eq "" || abs($slack) > 1e6} {
        set_input_delay 0 -clock [get_clocks [dict keys $masters]] [get_ports $name]
    }
}

# ----------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------

# The writer sets every derate aside, keeps the latest clock-to-output
# time alone and moves it with the load as a lumped capacitance, which
# read 3 to 7 ps late at SS into the 4 fF of the constraints through the
# output wire. The check arcs must hold the block's derates, and each
# output needs its earliest time as well, so the ports are measured with
# and without the derates, and scripts/handoff_view_adjust.py moves the
# arcs onto these figures at the load of the constraints.
proc port_figures {properties direction} {
    set figures {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ne $direction} {
            continue
        }
        set pin [sta::get_port_pin $port]
        foreach property $properties {
            set value [get_property [expr {$direction eq "input" ? $port : $pin}] $property]
            if {$value ne "" && abs($value) < 1e6} {
                dict set figures [get_full_name $port] $property $value
            }
        }
    }
    return $figures
}

set slack_properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
set derated [port_figures $slack_properties input]
unset_timing_derate
set nominal [port_figures $slack_properties input]
set arrivals [port_figures {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} output]

set file [open $::env(VIEW_ADJUST_FILE) w]
dict for {name figures} $nominal {
    foreach {property check edge} {
        slack_max_rise setup rise   slack_max_fall setup fall
        slack_min_rise hold  rise   slack_min_fall hold  fall
    } {
        if {[dict exists $figures $property] && [dict exists $derated $name $property]} {
            puts $file [format "check\t%s\t%s\t%s\t%.4f" $name $check $edge \
                [expr {[dict get $figures $property] - [dict get $derated $name $property]}]]
        }
    }
}
dict for {name figures} $arrivals {
    set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
    foreach edge {rise fall} {
        if {[dict exists $figures arrival_max_$edge] && [dict exists $figures arrival_min_$edge]} {
            puts $file [format "output\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $edge \
                [dict get $figures arrival_max_$edge] [dict get $figures arrival_min_$edge] $load]
        }
    }
}
close $file
puts "handoff view: [dict size $nominal] inputs and [dict size $arrivals] outputs measured for $::env(VIEW_ADJUST_FILE)"

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_TOP) $::env(VIEW_FILE)
puts "handoff view: wrote $::env(VIEW_FILE)"

