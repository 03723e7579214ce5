# ----------------------------------------------------------------------
# power.tcl
# Rails, M8 and M9 straps and macro hookup
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 3_pins

# ----------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# One VDD and one VSS strap sit a quarter pitch either side of the window
# channel's centre, since the rows there have no other way up.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set window_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $window_master} {
        lappend window_boxes [expr {double([[$inst getBBox] xMax]) / $dbu}] \
                             [expr {double([[$inst getBBox] xMin]) / $dbu}]
    }
}
set window_boxes  [lsort -real $window_boxes]
set core_left     [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set window_centre [expr {([lindex $window_boxes 0] + [lindex $window_boxes end]) / 2}]
set strap_offset  [expr {fmod($window_centre - $core_left - $strap_pitch / 4 - $strap_width / 2, $strap_pitch)}]

add_pdn_stripe -grid core -layer M9 -width $strap_width \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -pitch $strap_pitch \
    -offset $strap_offset

add_pdn_connect -grid core -layers {M1 M2}
# The 18 nm rails set the drop, so the straps stand close. Stacks of four
# cut columns leave most of the vertical tracks under a strap free.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The SRAM supplies are M4 stripes across each macro, reached by stacks
# from the M9 straps. The grid has no halo, so the row next to a macro
# keeps its stacks.
define_pdn_grid -name macros -macro -voltage_domains Core \
    -cells [list $window_master $current_master $stats_master]
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch [list $cut_pitch $cut_pitch] \
    -max_columns $stack_columns

pdngen

# ----------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------

# The M8 straps are drawn here rather than by pdngen, which takes any grid
# shape on M8 as an obstruction to the stacks through it and cannot join
# two parallel layers. Each strap lies over a rail or SRAM stripe of its
# own net and merges with the M8 pads of that net's stacks, so the other
# net's stacks stay clear. Extra stacks from the rail or stripe up to the
# strap stand under the other net's M9 straps, in columns whose vertical
# tracks that net's stacks already block.

set tech [ord::get_db_tech]
set m8   [$tech findLayer M8]

proc shape_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stack centres and M9 strap centres of each net
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    dict set swires $net_name $swire
    dict set stacks $net_name {}
    dict set straps $net_name {}
    dict set pads   $net_name {}
    foreach box [$swire getWires] {
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via ne "NULL" && [string match via8_9_* [$via getName]]} {
                dict set stacks $net_name [shape_centre $box] 1
            }
        } elseif {[[$box getTechLayer] getName] eq "M9"} {
            dict lappend straps $net_name [lindex [shape_centre $box] 0]
        } elseif {[[$box getTechLayer] getName] eq "M8"} {
            dict lappend pads $net_name [lindex [shape_centre $box] 1] [list [$box xMin] [$box xMax]]
        }
    }
}

# Vias and patches of the stack at one centre, up to M8
proc stack_model {swire centre} {
    lassign $centre x y
    set model {}
    foreach box [$swire getWires] {
        if {[shape_centre $box] ne $centre} {
            continue
        }
        if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL" || [string match via8_9_* [$via getName]]} {
                continue
            }
            lappend model [list via $via]
        } elseif {[[$box getTechLayer] getName] ni {M8 M9}} {
            lappend model [list shape [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                               [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
        }
    }
    return $model
}

# One M8 strap over each horizontal box, and a stack from the box up to it
# at every M9 strap of the other net where that net has a stack within
# reach on both sides, so that no new vertical track is taken.
proc draw_straps {net_name other_name boxes reach} {
    global m8 m8_strap_width dbu swires stacks straps pads
    set swire [dict get $swires $net_name]
    set half  [expr {round($m8_strap_width * $dbu / 2)}]

    # The model is a full stack of this net under one of its own M9 straps.
    set model {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        foreach x [dict get $straps $net_name] {
            if {$x - $x1 > $dbu && $x2 - $x > $dbu && [dict exists $stacks $net_name [list $x $y]]} {
                set model [stack_model $swire [list $x $y]]
                break
            }
        }
        if {$model ne {}} {
            break
        }
    }
    if {$model eq {}} {
        error "no stack of $net_name to copy"
    }

    # A strap ends where its rail or stripe does, or beyond it to cover a
    # stack pad that overhangs the end, since a short step there breaks
    # the minimum step of M8.
    set ends {}
    foreach {y extent} [dict get $pads $net_name] {
        dict lappend ends $y $extent
    }

    set added 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set y [expr {($y1 + $y2) / 2}]
        if {[dict exists $ends $y]} {
            foreach extent [dict get $ends $y] {
                lassign $extent left right
                if {$left < $x1 && $right > $x1} {
                    set x1 $left
                }
                if {$left < $x2 && $right > $x2} {
                    set x2 $right
                }
            }
        }
        odb::dbSBox_create $swire $m8 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        foreach x [dict get $straps $other_name] {
            if {$x - $x1 < $dbu || $x2 - $x < $dbu} {
                continue
            }
            if {![dict exists $stacks $other_name [list $x [expr {$y - $reach}]]] ||
                ![dict exists $stacks $other_name [list $x [expr {$y + $reach}]]]} {
                continue
            }
            foreach part $model {
                if {[lindex $part 0] eq "via"} {
                    odb::dbSBox_create $swire [lindex $part 1] $x $y STRIPE
                } else {
                    lassign $part - layer left bottom right top
                    odb::dbSBox_create $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] \
                        [expr {$x + $right}] [expr {$y + $top}] DRCFILL
                }
            }
            incr added
        }
    }
    puts [format "M8 straps of %s: %d boxes, %d new stacks of %d vias" $net_name [llength $boxes] $added \
              [llength [lsearch -all -index 0 $model via]]]
}

# Rails
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {net_name other_name} {VDD VSS VSS VDD} {
    set rails {}
    foreach box [[dict get $swires $net_name] getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
            lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    draw_straps $net_name $other_name $rails $row_height
}

# SRAM supply stripes
set stripe_pitch [expr {round($sram_stripe_pitch * $dbu)}]
foreach {net_name other_name} {VDD VSS VSS VDD} {
    set stripes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [odb::dbTransform [$inst getOrient] [$inst getLocation]]
        set mterm [[$inst getMaster] findMTerm $net_name]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                $transform apply $rect
                lappend stripes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    draw_straps $net_name $other_name $stripes [expr {$stripe_pitch / 2}]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_stage 4_power
