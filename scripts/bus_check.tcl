# ----------------------------------------------------------------------
# bus_check.tcl
# Bus stations in their regions, and stage setup slack
# ----------------------------------------------------------------------

foreach name {BUS_DB BUS_SPEF BUS_LIBS BUS_SDC BUS_SETTINGS BUS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bus check: $name is not set"
        exit 2
    }
}
foreach name {BUS_DB BUS_SPEF BUS_SDC BUS_SETTINGS} {
    if {![file isfile $::env($name)]} {
        puts "bus check: $::env($name) is missing"
        exit 2
    }
}

set shrink 0.0
if {[info exists ::env(BUS_SHRINK_UM)] && $::env(BUS_SHRINK_UM) ne ""} {
    set shrink $::env(BUS_SHRINK_UM)
}

source $::env(BUS_SETTINGS)

# ----------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------

foreach lib $::env(BUS_LIBS) {
    read_liberty $lib
}
read_db $::env(BUS_DB)
set ::clock_tree_built 1
read_sdc $::env(BUS_SDC)
read_spef $::env(BUS_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    expr {double($value) / $::dbu}
}

# ----------------------------------------------------------------------
# Regions from the macro places
# ----------------------------------------------------------------------

set window_macros  {}
set current_macros {}
foreach inst [$block getInsts] {
    switch -- [[$inst getMaster] getName] \
        $window_master  { lappend window_macros $inst } \
        $current_master { lappend current_macros $inst }
}
if {[llength $window_macros] != 12 || [llength $current_macros] != 2} {
    puts "bus check: expected 12 $window_master and 2 $current_master,\
          found [llength $window_macros] and [llength $current_macros]"
    exit 2
}

set bank_west   1e9
set bank_east  -1e9
set bank_south  1e9
set bank_north -1e9
foreach inst $window_macros {
    set box [$inst getBBox]
    set bank_west  [expr {min($bank_west,  [microns [$box xMin]])}]
    set bank_east  [expr {max($bank_east,  [microns [$box xMax]])}]
    set bank_south [expr {min($bank_south, [microns [$box yMin]])}]
    set bank_north [expr {max($bank_north, [microns [$box yMax]])}]
}
# Each window macro belongs to the west or east side by its centre.
set bank_middle  [expr {($bank_west + $bank_east) / 2}]
set column_west  $bank_west
set column_east  $bank_east
foreach inst $window_macros {
    set box [$inst getBBox]
    if {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $bank_middle} {
        set column_west [expr {max($column_west, [microns [$box xMax]])}]
    } else {
        set column_east [expr {min($column_east, [microns [$box xMin]])}]
    }
}

set current_boxes [lsort -real -index 0 [lmap inst $current_macros {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}]]
set current_south [lindex $current_boxes 0 1]
set channel_west  [lindex $current_boxes 0 2]
set channel_east  [lindex $current_boxes 1 0]
set channel_centre [expr {($channel_west + $channel_east) / 2}]

set core_west  [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east  [microns [$core xMax]]
set core_north [microns [$core yMax]]

# The array is centred under the current bank, so its east edge lies as
# far east of the channel centre as the window bank lies west of it.
set array_east [expr {2 * $channel_centre - $bank_east}]

set regions [dict create \
    "window column"   [list $column_west $bank_south $column_east $bank_north] \
    "current channel" [list $channel_west $current_south $channel_east $core_north] \
    "array"           [list $bank_east $core_south $array_east $current_south] \
    "cost selection"  [list $array_east $core_south $core_east $core_north]]

puts [format "bus check: regions shrunk by %.2f um on every side" $shrink]
dict for {name box} $regions {
    lassign $box west south east north
    set box [list [expr {$west + $shrink}] [expr {$south + $shrink}] \
                  [expr {$east - $shrink}] [expr {$north - $shrink}]]
    dict set regions $name $box
    puts [format "  %-16s x %7.2f to %7.2f  y %7.2f to %7.2f" $name {*}[lmap i {0 2 1 3} {lindex $box $i}]]
}

# ----------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------

# A station is a set of registers matched by name. Patterns are matched
# against the flat names, with the escapes of the database removed.
set stations {
    window_beat     {window column}   {^u_window_buffer/write_data\[}
    window_ports    {window column}   {^u_window_buffer/slot_(address|enable|write)\[}
    distribution    {array}           {^u_cost_array/window_copy\[}
    lanes           {array}           {^u_cost_array/columns\[[0-9]+\]\.u_column/(plain|comp)_pair(_carry)?\[}
    current_beat    {current channel} {^u_current_buffer/write_data\[}
    current_ports   {current channel} {^u_current_buffer/bank_(address|enable|write)\[}
    current_rows    {array}           {^u_cost_array/current_(plain|comp)_row\[}
    accumulators    {array}           {^u_cost_array/columns\[[0-9]+\]\.u_column/(sad_plain|sad_comp|block_sum)\[}
    select_inputs   {cost selection}  {^u_cost_select/(comp_scaled|plain_sad|block_hold)\[}
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

set members [dict create]
foreach {station region pattern} $stations {
    dict set members $station {}
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $registers $name]} {
        continue
    }
    foreach {station region pattern} $stations {
        if {[regexp $pattern $name]} {
            dict lappend members $station $inst
        }
    }
}

# Distance of a box outside a region, 0 when it lies wholly inside
proc outside {box region} {
    lassign $region west south east north
    set dx [expr {max(0.0, max($west - [microns [$box xMin]], [microns [$box xMax]] - $east))}]
    set dy [expr {max(0.0, max($south - [microns [$box yMin]], [microns [$box yMax]] - $north))}]
    expr {$dx + $dy}
}

set failed 0
set report [open $::env(BUS_REPORT) w]

proc say {line} {
    puts $::report $line
    puts $line
}

say [format "%-14s %-16s %9s %9s %11s  %s" station region registers inside "worst um" result]
foreach {station region pattern} $stations {
    set insts [dict get $members $station]
    set inside 0
    set worst 0.0
    set worst_name ""
    foreach inst $insts {
        set distance [outside [$inst getBBox] [dict get $regions $region]]
        if {$distance == 0.0} {
            incr inside
        } elseif {$distance > $worst} {
            set worst $distance
            set worst_name [string map {\\ {}} [$inst getName]]
        }
    }
    set result pass
    if {[llength $insts] == 0 || $inside < [llength $insts]} {
        set result FAIL
        set failed 1
    }
    say [format "%-14s %-16s %9d %9d %11.2f  %s" $station $region [llength $insts] $inside $worst $result]
    if {$worst_name ne ""} {
        puts $report "    farthest $worst_name"
    }
}

# ----------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------

proc sta_cells {insts} {
    lmap inst $insts {
        sta::find_instance [string map {\\ {}} [$inst getName]]
    }
}

proc station_cells {station} {
    sta_cells [dict get $::members $station]
}

proc macro_inputs {insts} {
    get_pins -of_objects [sta_cells $insts] -filter "direction == input"
}

set stages [list \
    B1 "ref_data -> window_beat"           [get_ports {ref_data[*]}]       [station_cells window_beat] \
    B2 "window_beat -> window macros"      [station_cells window_beat]     [macro_inputs $window_macros] \
    B2 "window_ports -> window macros"     [station_cells window_ports]    [macro_inputs $window_macros] \
    B3 "window macros -> distribution"     [sta_cells $window_macros]    [station_cells distribution] \
    B4 "distribution -> lanes"             [station_cells distribution]    [station_cells lanes] \
    B5 "cur_data -> current_beat"          [get_ports {cur_data[*]}]       [station_cells current_beat] \
    B6 "current_beat -> current macros"    [station_cells current_beat]    [macro_inputs $current_macros] \
    B6 "current_ports -> current macros"   [station_cells current_ports]   [macro_inputs $current_macros] \
    B7 "current macros -> current_rows"    [sta_cells $current_macros]   [station_cells current_rows] \
    B7 "current_rows -> lanes"             [station_cells current_rows]    [station_cells lanes] \
    B8 "accumulators -> select_inputs"     [station_cells accumulators]    [station_cells select_inputs]]

set period [get_property [get_clocks clk] period]
say ""
say [format "%-4s %-34s %11s %11s  %s" bus stage "period ps" "slack ps" result]
foreach {bus stage from to} $stages {
    set slack ""
    if {[llength $from] > 0 && [llength $to] > 0} {
        foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
            set path_slack [get_property $path slack]
            if {$slack eq "" || $path_slack < $slack} {
                set slack $path_slack
            }
        }
    }
    if {$slack eq ""} {
        say [format "%-4s %-34s %11.1f %11s  %s" $bus $stage $period "no path" FAIL]
        set failed 1
        continue
    }
    set result pass
    if {$slack < 0} {
        set result FAIL
        set failed 1
    }
    say [format "%-4s %-34s %11.1f %11.1f  %s" $bus $stage $period $slack $result]
}

close $report
if {$failed} {
    puts "bus check: FAIL"
} else {
    puts "bus check: pass"
}
exit $failed
