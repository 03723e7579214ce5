# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 6_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------
# Scan flops by place
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[string match "${scan_master_to}x*" [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "only $flop_count scan flops for $scan_chains chains"
}

# Each chain takes an equal slice of the flops from west to east. It runs
# north up the west half of its slice and back south down the east half,
# so both of its ends come out near the south edge and the scan ports.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set slice [lrange $flops $first $last]
    set half  [expr {[llength $slice] / 2}]
    set west  [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set east  [lsort -integer -index 2 -decreasing [lrange $slice $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 0]
    }
    lappend chains $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set enable_net [port_net scan_en]

set chain_file [open [file join $place_dir scan_chains.txt] w]
puts $chain_file "# chain position instance"
puts $chain_file "# Each scan flop drives QN, so the data inverts at every position."

set chain 0
foreach order $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_net_${chain}_${position}"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The scan output leaves its tie driver and moves to the last flop.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_term getNet]
    $out_term disconnect
    if {$out_net ne "NULL"} {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $out_net
    }
    $out_term connect $previous

    puts "scan stitch: chain $chain has [llength $order] flops"
    incr chain
}
close $chain_file

write_stage 7_scan_stitch
