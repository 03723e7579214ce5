# ----------------------------------------------------------------------
# bus_regions.tcl
# Bus plan stations and their regions
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Stations
# ----------------------------------------------------------------------

# Station, plan region and register pattern. Patterns are matched
# against the flat names with the escapes of the database removed.
set bus_stations {
    ref_pins       window_column   {^u_ref_port/pin_data\[}
    crossing_entry west_crossing   {^u_crossing_west/(entry|hold)_data\[}
    window_beat    window_column   {^u_window_buffer/write_data\[}
    window_ports   window_column   {^u_window_buffer/slot_(address|enable|write)\[}
    distribution   array           {^u_cost_array/window_copy\[}
    lanes          array           {^u_cost_array/columns\[[0-9]+\]\.u_column/(plain|comp)_pair(_carry)?\[}
    cur_pins       current_channel {^u_cur_port/pin_data\[}
    current_beat   current_channel {^u_current_buffer/write_data\[}
    current_ports  current_channel {^u_current_buffer/bank_(address|enable|write)\[}
    current_rows   array           {^u_cost_array/current_(plain|comp)_row\[}
    accumulators   array           {^u_cost_array/columns\[[0-9]+\]\.u_column/(sad_plain|sad_comp|block_sum)\[}
    select_inputs  cost_selection  {^u_cost_select/(comp_scaled|plain_sad|block_hold)\[}
}

# ----------------------------------------------------------------------
# Plan regions
# ----------------------------------------------------------------------

proc bus_microns {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc bus_box {block box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        bus_microns $block $value
    }
}

proc bus_macros {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Boxes {west south east north} in microns by region, from the macros
proc bus_plan_boxes {block} {
    set window_macros  [bus_macros $block $::window_master]
    set current_macros [bus_macros $block $::current_master]
    if {[llength $window_macros] != 12 || [llength $current_macros] != 2} {
        error "expected 12 $::window_master and 2 $::current_master,\
               found [llength $window_macros] and [llength $current_macros]"
    }
    lassign [bus_box $block [$block getCoreArea]] core_west core_south core_east core_north

    # Window bank and its logic column
    set window_boxes [lmap inst $window_macros { bus_box $block [$inst getBBox] }]
    set bank_west  [tcl::mathfunc::min {*}[lmap box $window_boxes { lindex $box 0 }]]
    set bank_south [tcl::mathfunc::min {*}[lmap box $window_boxes { lindex $box 1 }]]
    set bank_east  [tcl::mathfunc::max {*}[lmap box $window_boxes { lindex $box 2 }]]
    set bank_north [tcl::mathfunc::max {*}[lmap box $window_boxes { lindex $box 3 }]]

    set bank_middle [expr {($bank_west + $bank_east) / 2}]
    set column_west $bank_west
    set column_east $bank_east
    foreach box $window_boxes {
        lassign $box west south east north
        if {($west + $east) / 2 < $bank_middle} {
            set column_west [expr {max($column_west, $east)}]
        } else {
            set column_east [expr {min($column_east, $west)}]
        }
    }

    # Current bank and its channel
    set current_boxes [lsort -real -index 0 [lmap inst $current_macros {
        bus_box $block [$inst getBBox]
    }]]
    set current_south  [lindex $current_boxes 0 1]
    set channel_west   [lindex $current_boxes 0 2]
    set channel_east   [lindex $current_boxes 1 0]
    set channel_centre [expr {($channel_west + $channel_east) / 2}]

    # The array is centred under the current bank, so its east edge lies
    # as far east of the channel centre as the window bank lies west of it.
    set array_east [expr {2 * $channel_centre - $bank_east}]

    # The west slice of the crossing bus takes the top of the window
    # column, from the nbr_in pins down by the height that its 128
    # registers need there.
    set crossing_south $bank_north
    foreach bterm [$block getBTerms] {
        if {[string match nbr_in_* [$bterm getName]]} {
            set crossing_south [expr {min($crossing_south, [bus_microns $block [lindex [$bterm getFirstPinLocation] 2]])}]
        }
    }
    set crossing_south [expr {$crossing_south - $::crossing_depth}]

    dict create \
        west_crossing   [list $column_west $crossing_south $column_east $bank_north] \
        window_column   [list $column_west $bank_south $column_east $crossing_south] \
        current_channel [list $channel_west $current_south $channel_east $core_north] \
        array           [list $bank_east $core_south $array_east $current_south] \
        cost_selection  [list $channel_centre $core_south $array_east $current_south]
}

# ----------------------------------------------------------------------
# Station registers
# ----------------------------------------------------------------------

# Instances of each station, among the registers that the timer knows
proc bus_station_members {block stations} {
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
    return $members
}

# Distance of an instance outside a box, 0 when it lies wholly inside
proc bus_outside {block inst box} {
    lassign $box west south east north
    lassign [bus_box $block [$inst getBBox]] x_min y_min x_max y_max
    set dx [expr {max(0.0, max($west - $x_min, $x_max - $east))}]
    set dy [expr {max(0.0, max($south - $y_min, $y_max - $north))}]
    expr {$dx + $dy}
}

# One row a station: station, region, registers, inside, worst distance
# and the name of the farthest register
proc bus_station_rows {block stations members boxes} {
    set rows {}
    foreach {station region pattern} $stations {
        set insts  [dict get $members $station]
        set inside 0
        set worst  0.0
        set worst_name ""
        foreach inst $insts {
            set distance [bus_outside $block $inst [dict get $boxes $region]]
            if {$distance == 0.0} {
                incr inside
            } elseif {$distance > $worst} {
                set worst $distance
                set worst_name [string map {\\ {}} [$inst getName]]
            }
        }
        lappend rows [list $station $region [llength $insts] $inside $worst $worst_name]
    }
    return $rows
}

# ----------------------------------------------------------------------
# Placement regions
# ----------------------------------------------------------------------

# Each plan region shrunk by the margin. Cost selection is the east half
# of the array, so the array's own box stops at its west edge.
proc bus_place_boxes {plan_boxes margin} {
    set boxes [dict create]
    dict for {name box} $plan_boxes {
        lassign $box west south east north
        dict set boxes $name [list [expr {$west + $margin}] [expr {$south + $margin}] \
                                   [expr {$east - $margin}] [expr {$north - $margin}]]
    }
    dict set boxes array [lreplace [dict get $boxes array] 2 2 \
                              [lindex [dict get $plan_boxes cost_selection] 0]]
    return $boxes
}

proc bus_contains {outer inner} {
    lassign $outer west south east north
    lassign $inner inner_west inner_south inner_east inner_north
    expr {$inner_west >= $west && $inner_south >= $south &&
          $inner_east <= $east && $inner_north <= $north}
}

proc bus_centre {block inst} {
    lassign [bus_box $block [$inst getBBox]] x_min y_min x_max y_max
    list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
}

proc bus_movable {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] eq "CORE" &&
          [$inst getPlacementStatus] ni {FIRM LOCKED COVER}}
}

# The layout tool closes every region that holds cells to all cells
# outside its group, whatever the region type. Each region therefore
# takes, besides its station registers, every other cell that stands
# inside its box, so that only the station registers are held.
proc create_bus_regions {block stations margin} {
    set dbu   [$block getDbUnitsPerMicron]
    set boxes [bus_place_boxes [bus_plan_boxes $block] $margin]
    dict for {name box} $boxes {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign [lmap value $box { expr {round($value * $dbu)} }] west south east north
        odb::dbBox_create $region $west $south $east $north
        odb::dbGroup_create $region $name
    }
    group_bus_cells $block $stations
}

# A station register joins the region that holds it, or else the nearest
# one that lies inside its plan region, and keeps it. Every other cell
# joins the region that it stands in, or none, so that cells added or
# moved by repair are not pulled back.
proc group_bus_cells {block stations} {
    set plan_boxes [bus_plan_boxes $block]
    set boxes  [dict create]
    set groups [dict create]
    foreach region [$block getRegions] {
        dict set boxes  [$region getName] [bus_box $block [lindex [$region getBoundaries] 0]]
        dict set groups [$region getName] [lindex [$region getGroups] 0]
    }

    set held [dict create]
    set members [bus_station_members $block $stations]
    foreach {station plan pattern} $stations {
        set choices [dict filter $boxes script {name box} {
            bus_contains [dict get $plan_boxes $plan] $box
        }]
        foreach inst [dict get $members $station] {
            dict set held $inst 1
            if {[$inst getGroup] ne "NULL"} {
                continue
            }
            set best ""
            dict for {name box} $choices {
                set distance [bus_outside $block $inst $box]
                if {$best eq "" || $distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
            [dict get $groups $best] addInst $inst
        }
    }

    foreach inst [$block getInsts] {
        if {[dict exists $held $inst] || ![bus_movable $inst]} {
            continue
        }
        set group [$inst getGroup]
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        lassign [bus_centre $block $inst] x y
        dict for {name box} $boxes {
            lassign $box west south east north
            if {$x > $west && $x < $east && $y > $south && $y < $north} {
                [dict get $groups $name] addInst $inst
                break
            }
        }
    }

    dict for {name group} $groups {
        puts [format "bus regions: %-16s x %7.2f to %7.2f  y %7.2f to %7.2f  %6d cells" $name \
                  {*}[lmap i {0 2 1 3} {lindex [dict get $boxes $name] $i}] [llength [$group getInsts]]]
    }
}

# The tree and the later repairs add cells that join no group, and the
# layout tool would legalize them outside every region, so the regions
# end with placement.
proc drop_bus_regions {block} {
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                $group removeInst $inst
            }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}

# The clock tree stage legalizes its buffers among the station registers,
# which sit packed along the region edges, and moved one of them 6.5 um
# out of its region. Once the regions are gone, the station registers are
# therefore fixed where placement left them.
proc fix_bus_stations {block stations} {
    set count 0
    dict for {station insts} [bus_station_members $block $stations] {
        foreach inst $insts {
            $inst setPlacementStatus FIRM
            incr count
        }
    }
    puts "bus regions: $count station registers fixed"
}
