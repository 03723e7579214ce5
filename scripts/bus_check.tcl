# ----------------------------------------------------------------------
# bus_check.tcl
# Bus stations in their regions, and stage setup slack
# ----------------------------------------------------------------------

foreach name {BUS_DB BUS_SPEF BUS_LIBS BUS_SDC BUS_SETTINGS BUS_REGIONS BUS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "bus check: $name is not set"
        exit 2
    }
}
foreach name {BUS_DB BUS_SPEF BUS_SDC BUS_SETTINGS BUS_REGIONS} {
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
source $::env(BUS_REGIONS)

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

# ----------------------------------------------------------------------
# Regions from the macro places
# ----------------------------------------------------------------------

set regions [bus_plan_boxes $block]

puts [format "bus check: regions shrunk by %.2f um on every side" $shrink]
dict for {name box} $regions {
    lassign $box west south east north
    set box [list [expr {$west + $shrink}] [expr {$south + $shrink}] \
                  [expr {$east - $shrink}] [expr {$north - $shrink}]]
    dict set regions $name $box
    puts [format "  %-16s x %7.2f to %7.2f  y %7.2f to %7.2f" $name {*}[lmap i {0 2 1 3} {lindex $box $i}]]
}

set window_macros  [bus_macros $block $window_master]
set current_macros [bus_macros $block $current_master]

# ----------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------

set members [bus_station_members $block $bus_stations]

set failed 0
set report [open $::env(BUS_REPORT) w]

proc say {line} {
    puts $::report $line
    puts $line
}

say [format "%-14s %-16s %9s %9s %11s  %s" station region registers inside "worst um" result]
foreach row [bus_station_rows $block $bus_stations $members $regions] {
    lassign $row station region count inside worst worst_name
    set result pass
    if {$count == 0 || $inside < $count} {
        set result FAIL
        set failed 1
    }
    say [format "%-14s %-16s %9d %9d %11.2f  %s" $station $region $count $inside $worst $result]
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
    B1 "ref_data -> ref_pins"              [get_ports {ref_data[*]}]       [station_cells ref_pins] \
    B1 "ref_pins -> window_beat"           [station_cells ref_pins]        [station_cells window_beat] \
    B2 "window_beat -> window macros"      [station_cells window_beat]     [macro_inputs $window_macros] \
    B2 "window_ports -> window macros"     [station_cells window_ports]    [macro_inputs $window_macros] \
    B3 "window macros -> distribution"     [sta_cells $window_macros]    [station_cells distribution] \
    B4 "distribution -> lanes"             [station_cells distribution]    [station_cells lanes] \
    B5 "cur_data -> cur_pins"              [get_ports {cur_data[*]}]       [station_cells cur_pins] \
    B5 "cur_pins -> current_beat"          [station_cells cur_pins]        [station_cells current_beat] \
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
