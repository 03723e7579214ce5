# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock hookup and timing repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] clock_ports.tcl]

read_stage_corners 8_detail_place 0

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_bottom-$signal_top -clock $clock_bottom-$signal_top
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
# Port registers on a branch of their own
# ----------------------------------------------------------------------

# Sign-off holds the registers on port paths near their own mean clock
# arrival. The ungated ones are moved to one net under a root buffer,
# so that the tree builder gives them a subtree of their own, balanced
# within itself. Gated port registers stay behind their gate.
set port_registers [port_registers clk]
set port_pins {}
dict for {name pin} $port_registers {
    set inst  [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[$iterm getNet] eq $clock_net} {
        lappend port_pins $iterm
    }
}
lassign [pin_centre [$block findBTerm clk]] root_x root_y
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_ports]
set port_net    [odb::dbNet_create $block clknet_ports]
$port_net setSigType CLOCK
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $port_net
foreach iterm $port_pins {
    $iterm disconnect
    $iterm connect $port_net
}
$port_buffer setLocation [expr {int($root_x)}] [expr {int($root_y + 4 * $dbu)}]
$port_buffer setPlacementStatus PLACED
puts "cts: [llength $port_pins] of [dict size $port_registers] port registers on clknet_ports"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list  $clock_buffers \
    -root_buf  $clock_root_buffer \
    {*}[clock_tree_bounds $clock_max_skew]

# ----------------------------------------------------------------------
# SRAM clock pins one level above the flops where skew allows
# ----------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold, and at the level of the flops they
# took about 1,900 hold buffers. Each SRAM is therefore driven by a copy
# of the buffer one level above the leaf nearest to its pin, so it is
# clocked about one stage early. Where the SRAM pin then arrives more
# than sram_early_window before the latest leaf, the skew limit binds and
# the copy becomes one of the leaf itself. Setup into the SRAMs has over
# 300 ps to spare.
set sram_early_window 50

set leaves {}
foreach flop $free_flops {
    lappend leaves [[[$flop getNet] getFirstOutput] getInst]
}
set leaves [lsort -unique $leaves]

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
estimate_parasitics -placement

proc output_arrival {inst} {
    clock_arrival [get_pins [$inst getName]/Y] clk slow
}

set latest_leaf [tcl::mathfunc::max {*}[lmap leaf $leaves { output_arrival $leaf }]]
puts [format "cts: latest leaf output at %.1f ps, SRAM levels no earlier than %.1f ps" \
          $latest_leaf [expr {$latest_leaf - $sram_early_window}]]

# Every choice of leaf is made on the tree as built, before any copy
# loads it.
set choices {}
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
    set parent [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
    lappend choices [list $nearest $parent [expr {double($nearest_dist) / $dbu}]]
}

# A copy stands beside the buffer that it copies, so that it adds only a
# short stub to that buffer's input net and drives the wire to the SRAM
# alone.
proc copy_buffer {buffer source} {
    $buffer swapMaster [$source getMaster]
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[$source findITerm A] getNet]
    $buffer setLocation {*}[$source getLocation]
    $buffer setPlacementStatus PLACED
}

set copies {}
set count 0
foreach iterm $sram_pins choice $choices {
    set parent [lindex $choice 1]
    set buffer [odb::dbInst_create $block [$parent getMaster] "clkbuf_sram_$count"]
    set net    [odb::dbNet_create $block "clknet_sram_$count"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    copy_buffer $buffer $parent
    lappend copies $buffer
    incr count
}
detailed_placement
estimate_parasitics -placement

# The window is judged at the SRAM pin, wire included, because where no
# leaf stands near a window slot the copy drives up to 64 um of wire, and
# a copy of the leaf there came 35 ps after the latest flop.
proc sram_arrival {iterm} {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk slow
}

set moved 0
foreach iterm $sram_pins choice $choices buffer $copies {
    lassign $choice nearest parent distance
    set level upper
    if {[sram_arrival $iterm] < $latest_leaf - $sram_early_window} {
        copy_buffer $buffer $nearest
        set level leaf
        incr moved
    }
    dict set levels [$buffer getName] [list $level $distance $nearest]
}
if {$moved} {
    detailed_placement
    estimate_parasitics -placement
}

foreach iterm $sram_pins buffer $copies {
    lassign [dict get $levels [$buffer getName]] level distance nearest
    puts [format "cts: %s/%s from a copy at the %s level, pin at %.1f ps, %.1f um from leaf %s" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] $level \
              [sram_arrival $iterm] $distance [$nearest getName]]
}

# ----------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
estimate_parasitics -placement

report_clock_latency
report_clock_skew

# Port register spread at each corner, as sign-off measures it
proc report_port_skew {stage} {
    foreach clock {clk axi_clk} {
        set pins [dict values [port_registers $clock]]
        foreach corner {slow fast} {
            set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
            set centre [mean $times]
            set spread [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $centre)}}]]
            puts [format "cts: %-10s %-8s %-5s %4d port registers, mean %6.1f ps, farthest %5.1f ps" \
                      $stage $clock $corner [llength $pins] $centre $spread]
        }
    }
}
report_port_skew tree
foreach iterm $sram_pins {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    puts [format "cts: %-55s slow %6.1f ps  fast %6.1f ps" [get_full_name $pin] \
              [clock_arrival $pin clk slow] [clock_arrival $pin clk fast]]
}

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

read_shift_mode
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_hold    $cts_hold_margin
set_dont_use   $hold_delay_cells

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_port_skew repair

write_stage 9_cts
