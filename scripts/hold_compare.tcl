# ----------------------------------------------------------------------
# hold_compare.tcl
# Per-endpoint hold slack on two sets of parasitics
# ----------------------------------------------------------------------

# Environment: HOLD_DB, HOLD_LIBS, HOLD_SDC, HOLD_WIRES (extraction or
# global_routing), HOLD_SPEF (sign-off's parasitics of the same layout,
# or empty), HOLD_OUT (tab-separated, one endpoint a line, slacks in ps).

foreach name {HOLD_DB HOLD_LIBS HOLD_SDC HOLD_WIRES HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold compare: $name is not set"
        exit 2
    }
}
source $::env(LAYOUT_STEPS)

foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

proc endpoint_slacks {} {
    set slacks [dict create]
    foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [sta::get_full_name [[$end vertex] pin]]
        dict set slacks $pin [expr {[$end slack] * 1e12}]
    }
    return $slacks
}

# Flow wires
switch -- $::env(HOLD_WIRES) {
    extraction {
        extract_routed_parasitics
    }
    global_routing {
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        puts "hold compare: unknown HOLD_WIRES $::env(HOLD_WIRES)"
        exit 2
    }
}
set flow [endpoint_slacks]
puts "hold compare: [dict size $flow] endpoints on the flow's extraction"

# Sign-off parasitics
set signoff [dict create]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set signoff [endpoint_slacks]
    puts "hold compare: [dict size $signoff] endpoints on sign-off's parasitics"
}

set out [open $::env(HOLD_OUT) w]
puts $out "endpoint\tflow_ps\tsignoff_spef_ps"
dict for {pin slack} $flow {
    set other ""
    if {[dict exists $signoff $pin]} {
        set other [format %.3f [dict get $signoff $pin]]
    }
    puts $out [format "%s\t%.3f\t%s" $pin $slack $other]
}
close $out
