# ----------------------------------------------------------------------
# eco_steps.tcl
# Procedures shared by the ECO steps
# ----------------------------------------------------------------------

# Wires of the given nets are taken off, so that the incremental global
# route and the detailed route lay them again. The count is printed for
# the run record.
proc eco_reroute {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "eco: $count nets routed again"
}
