# ----------------------------------------------------------------------
# eco_steps.tcl
# Spare cell edits of a metal-only ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Edit state
# ----------------------------------------------------------------------

set eco_used    [dict create]
set eco_changed [dict create]
set eco_taps    [dict create]
set eco_lost    [dict create]
set eco_gates   {}
set eco_cuts    {}

proc eco_block {} {
    ord::get_db_block
}

proc eco_net {name} {
    set net [[eco_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_changed {net} {
    dict set ::eco_changed [$net getName] 1
}

# Centre of an instance or of a net's driver, in database units
proc eco_point {name} {
    set block [eco_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: $name is neither an instance nor a net"
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            set box [$bterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# A spare is free while its output is open and no edit has taken it.
proc eco_free {inst} {
    if {[dict exists $::eco_used [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# The free spare of the master nearest the mean of the given points
proc eco_nearest {master_name near} {
    set x 0
    set y 0
    foreach name $near {
        lassign [eco_point $name] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $near]}]
    set y [expr {$y / [llength $near]}]

    set best ""
    set best_distance 0
    foreach inst [[eco_block] getInsts] {
        if {![string match spare_r*_c* [$inst getName]] || [[$inst getMaster] getName] ne $master_name} {
            continue
        }
        if {![eco_free $inst]} {
            continue
        }
        lassign [eco_point [$inst getName]] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $master_name left"
    }
    return $best
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------

# eco_gate LABEL MASTER NEAR {PIN NET ...}
# Takes the nearest free spare of MASTER to the instances or net drivers
# in NEAR, and joins its pins to the nets. A net that does not exist yet
# is a new net of the change. The spare's inputs leave the island's tie
# net, whose wiring then changes too.
proc eco_gate {label master_name near connections} {
    set block [eco_block]
    set inst [eco_nearest $master_name $near]
    dict set ::eco_used [$inst getName] $label
    foreach {pin_name net_name} $connections {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            if {[$old getName] eq $net_name} {
                continue
            }
            eco_changed $old
            dict set ::eco_lost [$old getName] 1
            $iterm disconnect
        }
        if {[$net getWire] ne "NULL"} {
            dict lappend ::eco_taps $net_name "[$inst getName] $pin_name"
        }
        $iterm connect $net
        eco_changed $net
    }
    lassign [eco_point [$inst getName]] x y
    lappend ::eco_gates [list $label [$inst getName] $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    return $inst
}

# eco_cut NET INSTANCE PIN NEW_NET
# Moves one load of NET onto NEW_NET, which an edit then drives.
proc eco_cut {net_name inst_name pin_name new_name} {
    set block [eco_block]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "eco: $inst_name/$pin_name is not on $net_name"
    }
    $iterm disconnect
    set new [$block findNet $new_name]
    if {$new eq "NULL"} {
        set new [odb::dbNet_create $block $new_name]
    }
    if {[$new getWire] ne "NULL"} {
        dict lappend ::eco_taps $new_name "$inst_name $pin_name"
    }
    $iterm connect $new
    eco_changed $net
    eco_changed $new
    dict set ::eco_lost $net_name 1
    lappend ::eco_cuts [list $net_name $inst_name $pin_name $new_name]
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The net of a buffer tree, from its root net through buffers, whose
# driver lies nearest the given instances or net drivers. A tap there
# adds the least wire and loads a leaf rather than the trunk.
proc eco_tree_tap {root_name near} {
    set x 0
    set y 0
    foreach name $near {
        lassign [eco_point $name] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $near]}]
    set y [expr {$y / [llength $near]}]

    set front [list [eco_net $root_name]]
    set best ""
    set best_distance 0
    while {[llength $front] > 0} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        lassign [eco_point [$net getName]] nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend front [$out getNet]
                }
            }
        }
    }
    return [$best getName]
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set eco_chain_links {}

# Chain file of the start layout: chain, position, instance
proc eco_read_chains {path} {
    set chains [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line chain position inst
        dict lappend chains $chain $inst
    }
    close $file
    return $chains
}

# eco_scan_link FLOP QN_NET
# Puts a plain spare flop on the nearest link of a chain of the shorter
# length. The link's next flop takes the spare flop's QN net on its SI,
# and the net that fed it goes to the scan leg of the flop's
# multiplexer, which the edit list builds. Returns that net's name.
proc eco_scan_link {flop qn_name} {
    set block [eco_block]
    set lengths {}
    dict for {chain order} $::eco_chains {
        lappend lengths [llength $order]
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    lassign [eco_point [$flop getName]] x y

    set best ""
    set best_distance 0
    dict for {chain order} $::eco_chains {
        if {[llength $order] != $shortest} {
            continue
        }
        for {set index 1} {$index < [llength $order]} {incr index} {
            lassign [eco_point [lindex $order $index]] nx ny
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $chain $index]
                set best_distance $distance
            }
        }
    }
    lassign $best chain index
    set order [dict get $::eco_chains $chain]
    set previous [lindex $order [expr {$index - 1}]]
    set next [lindex $order $index]
    set scan_net [[[$block findInst $next] findITerm SI] getNet]
    set scan_name [$scan_net getName]
    eco_cut $scan_name $next SI $qn_name
    dict set ::eco_chains $chain [linsert $order $index [$flop getName]]
    lappend ::eco_chain_links [list $chain $previous [$flop getName] $next]
    return $scan_name
}

proc eco_write_chains {path} {
    set file [open $path w]
    puts $file "# chain position instance"
    puts $file "# Each flop drives QN, so the data inverts at every position."
    dict for {chain order} $::eco_chains {
        set position 0
        foreach inst $order {
            puts $file "$chain $position $inst"
            incr position
        }
    }
    close $file
}
