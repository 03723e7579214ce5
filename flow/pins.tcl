# ----------------------------------------------------------------------
# pins.tcl
# Block pins by interface and side
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 2_macros

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_property $port name]
        }
    }
    return $names
}

proc span {size from to} {
    format "%.3f-%.3f" [expr {$from * $size}] [expr {$to * $size}]
}

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

place_pin -pin_name clk -layer $pin_layer_down \
    -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

# ----------------------------------------------------------------------
# West and east
# ----------------------------------------------------------------------

set_io_pin_constraint -region left:[span $die_height 0.10 0.70] \
    -pin_names [ports {ref_*}]
set_io_pin_constraint -region left:[span $die_height 0.75 0.95] \
    -pin_names [ports {nbr_in_*}]

set_io_pin_constraint -region right:[span $die_height 0.35 0.70] \
    -pin_names [ports {res_*}]
set_io_pin_constraint -region right:[span $die_height 0.75 0.95] \
    -pin_names [ports {nbr_out_*}]

# ----------------------------------------------------------------------
# North, over the current bank channel
# ----------------------------------------------------------------------

set current_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $current_master} {
        lappend current_box [expr {double([[$inst getBBox] xMin]) / $dbu}] \
                            [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set current_box [lsort -real $current_box]
set channel_west [lindex $current_box 1]
set channel_east [lindex $current_box 2]

set_io_pin_constraint -region top:[format "%.3f-%.3f" $channel_west $channel_east] \
    -pin_names [ports {cur_*}]

# ----------------------------------------------------------------------
# South, around the clock
# ----------------------------------------------------------------------

set_io_pin_constraint -region bottom:[span $die_width 0.25 0.48] \
    -pin_names [ports {s_axi_*}]
set_io_pin_constraint -region bottom:[span $die_width 0.52 0.70] \
    -pin_names [ports {rst_n axi_phase scan_* test_mode}]

place_pins \
    -hor_layers   $pin_layer_across \
    -ver_layers   $pin_layer_down \
    -min_distance 2 -min_distance_in_tracks

write_stage 3_pins
