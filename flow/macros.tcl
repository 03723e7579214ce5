# ----------------------------------------------------------------------
# macros.tcl
# SRAM banks, keep-outs and tap cells
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set row        [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------

# Instances of one master, sorted by the first generate index in their
# name, then west before east, then by name, whatever the separator.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set index 0
        regexp {\[([0-9]+)\]} $name -> index
        set side 1
        if {[regexp -nocase {west} $name]} {
            set side 0
        } elseif {[regexp -nocase {east} $name]} {
            set side 2
        }
        lappend found [list $index $side $name $inst]
    }
    set sorted [lsort -index 2 -dictionary $found]
    set sorted [lsort -index 1 -integer $sorted]
    set sorted [lsort -index 0 -integer $sorted]
    set result {}
    foreach entry $sorted {
        lappend result [lindex $entry 3]
    }
    return $result
}

# Pins of every macro sit on its left edge, so R0 faces west and MY east.
# The macro goes to the nearest row pair at which its pins lie on the
# tracks of their layer, since the router has no way into a pin between
# two tracks. Across, it keeps the vertical tracks above its pins at
# least 10 nm off their centres: with a track through the centres, the
# 48 nm pin column of the current bank kept 10 to 20 shorts after
# fourteen passes of the router, and 12 nm off them it routed clean.
# FIRM is what DEF writes as FIXED.
proc pin_track_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [list [$box getTechLayer] [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    error "no signal pin on [$master getName]"
}

proc place_on_grid {inst x y orientation} {
    set dbu    $::dbu
    set pair   [expr {round(2 * $::row_height * $dbu)}]
    set site   [expr {round($::site_width * $dbu)}]
    set left   [expr {round($::core_left * $dbu) + $site * round(($x - $::core_left) / $::site_width)}]
    set base   [expr {round($::core_bottom * $dbu) + $pair * round(($y - $::core_bottom) / (2 * $::row_height))}]
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]

    lassign [pin_track_offset $master] layer offset_x offset_y
    set block [ord::get_db_block]
    set rows  [[$block findTrackGrid $layer] getGridY]
    set above [[$block getTech] findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
    set columns [[$block findTrackGrid $above] getGridX]
    if {$orientation in {MY R180}} {
        set offset_x [expr {$width - $offset_x}]
    }

    set bottom ""
    foreach step {0 -1 1 -2 2 -3 3} {
        set candidate [expr {$base + $step * $pair}]
        if {$candidate < round($::core_bottom * $dbu) || $candidate + $height > round($::core_top * $dbu)} {
            continue
        }
        if {[lsearch -exact -integer $rows [expr {$candidate + $offset_y}]] >= 0} {
            set bottom $candidate
            break
        }
    }
    set edge ""
    foreach step {0 -1 1 -2 2 -3 3 -4 4} {
        set candidate [expr {$left + $step * $site}]
        if {$candidate < round($::core_left * $dbu) || $candidate + $width > round($::core_right * $dbu)} {
            continue
        }
        set centre [expr {$candidate + $offset_x}]
        set nearest [lindex [lsort -integer [lmap track $columns {expr {abs($track - $centre)}}]] 0]
        if {$nearest >= 10} {
            set edge $candidate
            break
        }
    }
    if {$bottom eq "" || $edge eq ""} {
        error "no place near $x $y puts the pins of [$inst getName] on tracks"
    }

    place_macro -macro_name [$inst getName] \
        -location [list [expr {double($edge) / $dbu}] [expr {double($bottom) / $dbu}]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}


# ----------------------------------------------------------------------
# Window bank
# ----------------------------------------------------------------------

set window_macros [macros_of $window_master]
if {[llength $window_macros] != 12} {
    error "expected 12 $window_master, found [llength $window_macros]"
}
lassign [macro_size [lindex $window_macros 0]] window_width window_height

set window_pitch [expr {($core_top - $core_bottom - $window_height) / 5}]
set window_east  [expr {$core_left + 2 * $window_width + $window_channel}]

for {set stripe 0} {$stripe < 6} {incr stripe} {
    set y [expr {$core_top - $window_height - $stripe * $window_pitch}]
    place_on_grid [lindex $window_macros [expr {2 * $stripe}]] $core_left $y MY
    place_on_grid [lindex $window_macros [expr {2 * $stripe + 1}]] \
        [expr {$core_left + $window_width + $window_channel}] $y R0
}

# ----------------------------------------------------------------------
# Current bank
# ----------------------------------------------------------------------

set current_macros [macros_of $current_master]
if {[llength $current_macros] != 2} {
    error "expected 2 $current_master, found [llength $current_macros]"
}
lassign [macro_size [lindex $current_macros 0]] current_width current_height

set current_centre [expr {$window_east + $array_centre * ($core_right - $window_east)}]
set current_bottom [expr {$core_top - $current_height}]

place_on_grid [lindex $current_macros 0] \
    [expr {$current_centre - $current_channel / 2 - $current_width}] $current_bottom MY
place_on_grid [lindex $current_macros 1] \
    [expr {$current_centre + $current_channel / 2}] $current_bottom R0

# ----------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------

set stats_macros [macros_of $stats_master]
if {[llength $stats_macros] != 2} {
    error "expected 2 $stats_master, found [llength $stats_macros]"
}
lassign [macro_size [lindex $stats_macros 0]] stats_width stats_height

# Rows in a channel are cut off from the others, so every channel must
# hold a VDD and a VSS strap. The window channel sets the strap phase in
# the power grid, and this channel moves west onto the same phase.
set window_centre [expr {$core_left + $window_width + $window_channel / 2}]
set stats_centre  [expr {$core_right - $stats_width - $stats_channel / 2}]
set stats_centre  [expr {$stats_centre - fmod($stats_centre - $window_centre, $strap_pitch)}]

place_on_grid [lindex $stats_macros 0] \
    [expr {$stats_centre - $stats_channel / 2 - $stats_width}] $core_bottom MY
place_on_grid [lindex $stats_macros 1] [expr {$stats_centre + $stats_channel / 2}] $core_bottom R0

foreach inst [concat $window_macros $current_macros $stats_macros] {
    $inst setPlacementStatus FIRM
    puts [format "macro %-60s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
              [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
}

# ----------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------

# The rows in the gaps between stripe pairs are kept. They are the only
# way from the window channel's rails to the rest of the grid.
set halo_y $macro_halo

cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $halo_y

# The strip left east of the statistics bank is narrower than a strap
# pitch and could miss one of the supplies, so it holds no rows.
set stats_box [[lindex $stats_macros 1] getBBox]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [$stats_box xMax] && [$box yMin] < [$stats_box yMax] + $halo_y * $dbu} {
        odb::dbRow_destroy $row
    }
}

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $halo_y

write_stage 2_macros
