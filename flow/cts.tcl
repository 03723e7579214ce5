# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock hookup and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage_corners 8_detail_place 0

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------

# Left on the net during the tree, the SRAMs came out up to 40 ps after
# the flops, some with 95 ps of clock slew. They are taken off here and
# hung on the register tree once it stands.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
set free_flops {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend free_flops $iterm
    }
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins off, [llength $free_flops] flops on clk directly"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    -max_skew  $clock_max_skew

# ----------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------

# Each SRAM gets a copy of the leaf buffer nearest to its clock pin, fed
# from the same net, so it is clocked at the level of the flops. Hanging
# it on the leaf net itself stretches that net up to 50 um to the far
# window macros and clocked them 150 ps late.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set leaves {}
foreach flop $free_flops {
    lappend leaves [[[$flop getNet] getFirstOutput] getInst]
}
set leaves [lsort -unique $leaves]

set count 0
foreach iterm $sram_pins {
    lassign [pin_centre $iterm] x y
    set nearest NULL
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set dist [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "NULL" || $dist < $nearest_dist} {
            set nearest      $leaf
            set nearest_dist $dist
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_sram_$count"]
    set net    [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED

    puts [format "cts: %s/%s from a copy of %s, %.1f um away" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$nearest getName] \
              [expr {double($nearest_dist) / $dbu}]]
    incr count
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# ----------------------------------------------------------------------
# Port registers near their mean arrival
# ----------------------------------------------------------------------

# Sign-off holds the core registers on port paths within 5% of the period
# of their mean clock arrival. The window write enables sit beside the far
# window macros and came 47 ps after the mean, because their leaf net ran
# 50 um from its buffer. The late registers of each leaf get a copy of
# that buffer beside them, fed from the same net, as the SRAMs do. Hanging
# them one level up instead made them 85 ps early and broke the skew.
set port_endpoints [concat \
    [get_fanout -from [get_ports $port_register_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $port_register_outputs] -startpoints_only -flat]]

set port_clock_pins {}
foreach pin $port_endpoints {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
        continue
    }
    if {[string match u_axi_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        dict set port_clock_pins [$inst getName] $clock_pin
    }
}

proc clock_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property $pin arrival_max_rise
}

set arrivals {}
dict for {name iterm} $port_clock_pins {
    dict set arrivals $name [clock_arrival $iterm]
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set late_bound [expr {$mean + $port_register_skew}]

# Late registers by their leaf buffer
set late_by_leaf {}
dict for {name arrival} $arrivals {
    if {$arrival > $late_bound} {
        set iterm [dict get $port_clock_pins $name]
        set leaf  [[[$iterm getNet] getFirstOutput] getInst]
        dict lappend late_by_leaf [$leaf getName] $iterm
        puts [format "cts: %s late at %.1f ps against a mean of %.1f ps" $name $arrival $mean]
    }
}

set copies 0
dict for {leaf_name iterms} $late_by_leaf {
    set leaf [$block findInst $leaf_name]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_port_$copies"]
    set net    [odb::dbNet_create $block "clknet_port_$copies"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $iterms] late port registers of $leaf_name on a copy of it"
    incr copies
}
if {$copies > 0} {
    detailed_placement
}
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 9_cts
