# ----------------------------------------------------------------------
# layout.tcl
# Layout steps that take the layout tool's own commands
# ----------------------------------------------------------------------

# Extraction for timing, with the platform's rules
proc extract_routed_parasitics {} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# Repair on the routed design, each round extracted and routed again
proc repair_routed {rounds setup_margin hold_margin time_limit} {
    repair_routed_timing \
        -rounds       $rounds \
        -setup_margin $setup_margin \
        -hold_margin  $hold_margin \
        -hold_args    [list -hold_missed_only] \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args   [list -droute_time_limit $time_limit]
}

# Hold repair that pads only the ends under the margin
proc repair_hold {hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# The router's own rule check of the finished wires
proc check_routed_rules {report} {
    detailed_route -check_only -output_drc $report
}

# The tree builder trades skew for timing unless it is bounded.
proc clock_tree_bounds {max_skew} {
    list -max_skew $max_skew
}
