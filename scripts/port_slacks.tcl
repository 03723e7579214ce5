# ----------------------------------------------------------------------
# port_slacks.tcl
# Worst setup and hold slack of each interface
# ----------------------------------------------------------------------

foreach name {PORT_LIBS PORT_LEFS PORT_SDC PORT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port slacks: $name is not set"
        exit 2
    }
}

foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
}
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}
# A placed layout has no tree yet, so its clocks stay ideal and its wires
# are estimated. A finished one is read with its extracted wires.
if {[info exists ::env(PORT_DEF)] && $::env(PORT_DEF) ne ""} {
    read_def $::env(PORT_DEF)
    read_sdc $::env(PORT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} else {
    read_verilog $::env(PORT_NETLIST)
    link_design ime
    read_spef $::env(PORT_SPEF)

    # The project's own constraints hold reference pins, which need the tree.
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
}

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

# The first pattern that matches a port names its interface.
set interfaces {
    s_axi_aresetn  {}
    clk            {}
    rst_n          {}
    ref_*          ref
    nbr_in_*       nbr_in
    cur_*          cur
    res_*          res
    nbr_out_*      nbr_out
    s_axi_*        s_axi
    axi_phase      axi_phase
    scan_*         scan
    test_mode      test_mode
}

set worst {}
set unmatched {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set interface ""
    set matched 0
    foreach {pattern group} $interfaces {
        if {[string match $pattern $name]} {
            set interface $group
            set matched 1
            break
        }
    }
    if {!$matched} {
        lappend unmatched $name
        continue
    }
    if {$interface eq ""} {
        continue
    }
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "" || abs($slack) > 1e6} {
            continue
        }
        if {![dict exists $worst $interface $side] || $slack < [lindex [dict get $worst $interface $side] 0]} {
            dict set worst $interface $side [list $slack $name]
        }
    }
}
if {[llength $unmatched]} {
    puts "port slacks: no interface for [lrange $unmatched 0 4]"
    exit 1
}

set report [open $::env(PORT_REPORT) w]
puts $report [format "%-10s %10s %-20s %10s %-20s" interface "setup ps" port "hold ps" port]
dict for {interface sides} $worst {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
        puts "port slacks: $interface has no setup or no hold slack"
        exit 1
    }
    lassign [dict get $sides max] setup setup_port
    lassign [dict get $sides min] hold hold_port
    puts $report [format "%-10s %10.1f %-20s %10.1f %-20s" $interface $setup $setup_port $hold $hold_port]
}
close $report
puts [exec cat $::env(PORT_REPORT)]
