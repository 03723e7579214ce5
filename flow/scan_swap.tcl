# ----------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 4_power

set db    [ord::get_db]
set block [ord::get_db_block]

# swapMaster refuses masters with more pins, so the scan flop is made
# anew under the old name and takes over its nets.
proc replace_flop {inst scan_master} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
}

# The kit's scan flop has only QN and takes D, CLK and QN of the plain
# flop unchanged, so a chain inverts at every stage.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^${scan_master_from}(x\[0-9\]+_.*)\$" $master_name -> suffix]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
            && ![string match ICG* $master_name]} {
            lappend kept "[$inst getName] $master_name"
        }
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set excluded 0
    foreach prefix $scan_excluded {
        if {[string match "$prefix/*" $name] || [string match "$prefix.*" $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept "[$inst getName] $master_name"
        continue
    }
    set scan_master [$db findMaster "${scan_master_to}${suffix}"]
    if {$scan_master eq "NULL"} {
        error "no scan flop ${scan_master_to}${suffix} for [$inst getName]"
    }
    replace_flop $inst $scan_master
    incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach line $kept {
    puts "scan swap: kept $line"
}

write_stage 5_scan_swap
