# ----------------------------------------------------------------------
# power_recovery.tcl
# Higher threshold flavours where slack allows
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage_corners 11_detail_route 1

# The stages before this one read no RVT cells, so their LEF comes in here.
foreach lef $::env(SC_LEF) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}

set report_dir [file join $stage_dir reports]
file mkdir $report_dir

extract_routed_parasitics
read_shift_mode
extract_routed_parasitics
report_corners [file join $report_dir timing_before_recovery.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# Each flavour has the same footprint and pins, so a swap leaves every
# wire as it is and needs no routing.
set next_flavour {SL L L R}

# The clock tree keeps its flavour, so that its arrivals stay as built.
set clock_cells {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_cells [get_full_name [get_property $pin instance]] 1
    }
}

set twins {}
proc twin_cell {inst} {
    set cell [get_property $inst ref_name]
    if {![dict exists $::twins $cell]} {
        set twin ""
        if {[regexp {^(.+_ASAP7_75t_)(SL|L)$} $cell -> base flavour]} {
            set found [get_lib_cells -quiet */$base[dict get $::next_flavour $flavour]]
            if {$found ne ""} {
                set twin [get_property [lindex $found 0] name]
            }
        }
        dict set ::twins $cell $twin
    }
    return [dict get $::twins $cell]
}

# The buffer trees of scan_en and test_mode carry a constant in the
# functional mode, so the flow times no slew on them at SS, and a swapped
# tree broke the 320 ps limit at sign-off in the shift mode (347.8 ps).
# They keep their flavour. The timer's fan-out stops at the constant, so
# the trees are followed in the database.
proc buffer_tree {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend cells {*}[buffer_tree [$output getNet]]
            }
        }
    }
    return $cells
}

set block [ord::get_db_block]
set constant_trees {}
foreach port {scan_en test_mode} {
    foreach name [buffer_tree [[$block findBTerm $port] getNet]] {
        dict set constant_trees $name 1
    }
}

set candidates {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $clock_cells $name] || [dict exists $constant_trees $name] ||
        [string match TAPCELL* [get_property $inst ref_name]]} {
        continue
    }
    # The port buffers and spare cells are held as placed.
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || [string match spare_* $name]} {
        continue
    }
    if {[twin_cell $inst] ne ""} {
        lappend candidates $inst
    }
}
puts "power recovery: [llength $candidates] candidates, [dict size $clock_cells] clock tree cells and [dict size $constant_trees] scan_en and test_mode tree cells kept"

proc instance_slack {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

set swapped {}

# A cell that goes back takes its flavour as routed.
proc revert {names} {
    set count 0
    foreach name $names {
        if {![dict exists $::swapped $name]} {
            continue
        }
        replace_cell [get_cells $name] [lindex [dict get $::swapped $name] 0]
        dict unset ::swapped $name
        incr count
    }
    return $count
}

# Swapped cells on the setup paths under the margin go back, until none
# is left under it.
proc revert_setup {margin} {
    set total 0
    for {set round 0} {$round < 20} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                lappend names [get_full_name [get_property $pin instance]]
            }
        }
        set count [revert [lsort -unique $names]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    return $total
}

# The top times the outputs through the standalone constraints, whose
# budgets share no clock path with the block and so earn no reconvergence
# credit. Swapped cells on paths to the outputs go back until those paths
# keep the margin without the credit.
proc revert_outputs {margin} {
    set ::sta_crpr_enabled 0
    set total 0
    for {set round 0} {$round < 20} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
            foreach pin [[$path_end path] pins] {
                lappend names [get_full_name [get_property $pin instance]]
            }
        }
        set count [revert [lsort -unique $names]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    set ::sta_crpr_enabled 1
    return $total
}

# A higher flavour adds hold time at a register, so a swapped register at
# the end of a hold path under the margin goes back. Its fan-in keeps the
# swap, which only adds delay to the path.
proc revert_hold {margin} {
    set total 0
    for {set round 0} {$round < 20} {incr round} {
        set names {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $margin \
                              -group_path_count 100000 -endpoint_path_count 1] {
            lappend names [get_full_name [get_property [$path_end pin] instance]]
        }
        set count [revert [lsort -unique $names]]
        incr total $count
        if {$count == 0} {
            break
        }
    }
    return $total
}

# A weaker driver can break a slew limit on its net, and the driver of
# every net that the report names goes back. The check keeps 20 ps under
# the kit's 320 ps, because sign-off's extraction gave an SRAM input net
# 0.3 ps over the limit where the flow's stayed under it.
proc revert_slew {} {
    set_max_transition 300 [current_design]
    if {[sta::max_slew_check_slack] >= 0 && [sta::max_capacitance_check_slack] >= 0} {
        return 0
    }
    set report [file join $::report_dir recovery_limits.txt]
    report_check_types -max_slew -max_capacitance -violators > $report
    set names {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*(\S+)} $line -> first]} {
            continue
        }
        set pin [get_pins -quiet $first]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter {direction == output}] {
            lappend names [get_full_name [get_property $driver instance]]
        }
    }
    close $file
    revert [lsort -unique $names]
}

# Cells whose worst setup slack at SS lies above a band take the next
# higher flavour, band by band. Swapped cells go back where setup at SS
# falls under the margin (ps).
set recovery_slack_bands  {300 200 150 100 70 50}
set recovery_setup_margin 20

# Each floor is its margin, or the worst slack as routed where that is
# already below it.
set setup_floor [expr {min($recovery_setup_margin, [worst_slack -max -corner slow])}]
set hold_floor  [expr {min($routed_hold_margin, [worst_slack -min -corner fast], [worst_slack -min -scene shift_fast])}]

# Cells are taken in bands of falling slack, each timed anew, so that no
# band is chosen on slacks that the one before has spent.
foreach band $recovery_slack_bands {
    set chosen 0
    foreach inst $candidates {
        set twin [twin_cell $inst]
        if {$twin eq "" || [instance_slack $inst] < $band} {
            continue
        }
        set name [get_full_name $inst]
        set history {}
        if {[dict exists $swapped $name]} {
            set history [dict get $swapped $name]
        }
        dict set swapped $name [concat $history [list [get_property $inst ref_name]]]
        replace_cell $inst $twin
        incr chosen
    }
    set setup_back [revert_setup $setup_floor]
    set output_back [revert_outputs $setup_floor]
    puts [format "power recovery: band %4d ps, %6d swapped, %5d back for setup, %4d for the outputs, worst setup %.1f ps" \
              $band $chosen $setup_back $output_back [worst_slack -max -corner slow]]
}

set hold_back [revert_hold $hold_floor]
set slew_back [revert_slew]
set setup_back [revert_setup $setup_floor]
set output_back [revert_outputs $setup_floor]
puts "power recovery: $hold_back back for hold, $slew_back for slew, $setup_back for setup, $output_back for the outputs"

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set moves {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[dict exists $swapped $name]} {
        set key "[lindex [dict get $swapped $name] 0] [get_property $inst ref_name]"
        regsub -all {^\S+?_ASAP7_75t_|\s\S+?_ASAP7_75t_} $key { } key
        dict incr moves [string trim $key]
    }
}
set file [open [file join $report_dir power_recovery.txt] w]
puts $file [format "%-12s %8s" "flavour" "cells"]
dict for {move count} $moves {
    puts $file [format "%-12s %8d" [string map {" " " to "} $move] $count]
}
close $file
puts [exec cat [file join $report_dir power_recovery.txt]]

report_corners [file join $report_dir timing_power_recovery.txt]
puts [format "shift mode hold %.1f" [worst_slack -min -scene shift_fast]]
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 11_power_recovery
