# ----------------------------------------------------------------------
# spares.tcl
# Spare cell islands on a regular grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] bus_regions.tcl]

read_stage 5_scan_swap

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc overlaps {a b} {
    lassign $a a_west a_south a_east a_north
    lassign $b b_west b_south b_east b_north
    expr {$a_west < $b_east && $b_west < $a_east && $a_south < $b_north && $b_south < $a_north}
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Macros with their halo, and the channels that hold the banks' station
# registers and selects
set keepouts {}
set stats_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [bus_box $block [$inst getBBox]] west south east north
    lappend keepouts [list [expr {$west - $spare_keepout}] [expr {$south - $spare_keepout}] \
                           [expr {$east + $spare_keepout}] [expr {$north + $spare_keepout}]]
    if {[$master getName] eq $stats_master} {
        lappend stats_boxes [list $west $south $east $north]
    }
}

set plan_boxes [bus_plan_boxes $block]
foreach region {window_column current_channel} {
    lassign [dict get $plan_boxes $region] west south east north
    lappend keepouts [list [expr {$west - $spare_keepout}] [expr {$south - $spare_keepout}] \
                           [expr {$east + $spare_keepout}] [expr {$north + $spare_keepout}]]
}

# The multiplier strip lies under the current bank, across its channel.
lassign [dict get $plan_boxes current_channel] west south east north
lappend keepouts [list [expr {$west - $current_channel}] [expr {$south - $multiplier_strip - $spare_keepout}] \
                       [expr {$east + $current_channel}] $south]

# The statistics channel lies between the two statistics macros.
set stats_boxes [lsort -real -index 0 $stats_boxes]
if {[llength $stats_boxes] == 2} {
    lappend keepouts [list [lindex $stats_boxes 0 2] [lindex $stats_boxes 0 1] \
                           [lindex $stats_boxes 1 0] [lindex $stats_boxes 1 3]]
}

# ----------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------

# Every input is tied low through the island's tie cell and every output
# stays open. The flop is clocked from clk, so that the tree puts it on
# the nearest leaf.
set island_masters {}
foreach {master count} $spare_contents {
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "spares: no master $master"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend island_masters $found
    }
}
set tie_master [$db findMaster $spare_tie]

set island_width [microns [$tie_master getWidth]]
foreach master $island_masters {
    set island_width [expr {$island_width + [microns [$master getWidth]]}]
}

set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------

lassign [bus_box $block [$block getCoreArea]] core_west core_south core_east core_north
set columns [expr {int(floor(($core_east - $core_west) / $spare_pitch))}]
set rows    [expr {int(floor(($core_north - $core_south) / $spare_pitch))}]
set first_x [expr {$core_west + (($core_east - $core_west) - ($columns - 1) * $spare_pitch) / 2}]
set first_y [expr {$core_south + (($core_north - $core_south) - ($rows - 1) * $spare_pitch) / 2}]

set site_rows [$block getRows]

# Taps and other placed cells, which an island steps past to the east
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend placed_boxes [bus_box $block [$inst getBBox]]
    }
}
set islands 0
set cells   0
set skipped 0
file mkdir [file join $place_dir reports]
set report [open [file join $place_dir reports spares.txt] w]
puts $report [format "%-8s %9s %9s  %s" island "x um" "y um" cells]

for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set centre_x [expr {$first_x + $column * $spare_pitch}]
        set centre_y [expr {$first_y + $row * $spare_pitch}]

        # The island fills one row, centred on its grid point.
        set site_row ""
        foreach candidate $site_rows {
            lassign [bus_box $block [$candidate getBBox]] west south east north
            if {$centre_y >= $south && $centre_y < $north} {
                set site_row $candidate
                break
            }
        }
        if {$site_row eq ""} {
            incr skipped
            continue
        }
        lassign [bus_box $block [$site_row getBBox]] row_west row_south row_east row_north
        set site_width [microns [[$site_row getSite] getWidth]]
        set west [expr {$row_west + $site_width * round(($centre_x - $island_width / 2 - $row_west) / $site_width)}]
        set box [list $west $row_south [expr {$west + $island_width}] $row_north]
        foreach placed_box $placed_boxes {
            if {[overlaps $box $placed_box]} {
                set west [lindex $placed_box 2]
                set box [list $west $row_south [expr {$west + $island_width}] $row_north]
            }
        }

        set blocked 0
        foreach keepout $keepouts {
            if {[overlaps $box $keepout]} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            incr skipped
            continue
        }

        set prefix [format "spare_r%d_c%d" $row $column]
        set tie_net [odb::dbNet_create $block ${prefix}_low]
        set x [expr {round($west * $dbu)}]
        set y [$site_row getOrigin]
        set y [lindex $y 1]
        set orient [$site_row getOrient]

        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        [$tie findITerm L] connect $tie_net
        set placed [list $tie]

        set index 0
        foreach master $island_masters {
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $prefix \
                          [string tolower [lindex [split [$master getName] x] 0]] $index]]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            lappend placed $inst
            incr index
        }

        foreach inst $placed {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            if {![[$inst getMaster] isSequential]} {
                $inst setDoNotTouch 1
            }
            set x [expr {$x + [[$inst getMaster] getWidth]}]
            incr cells
        }
        $tie_net setDoNotTouch 1

        puts $report [format "%-8s %9.2f %9.2f  %d" $prefix $centre_x $centre_y [llength $placed]]
        incr islands
    }
}
close $report

set total [llength [$block getInsts]]
puts [format "spares: %d islands of %d cells at a %.2f um pitch, %d grid points skipped, %d cells of %d (%.2f %%)" \
          $islands [expr {[llength $island_masters] + 1}] $spare_pitch $skipped $cells $total \
          [expr {100.0 * $cells / $total}]]

write_stage 5_spares
