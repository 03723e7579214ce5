# ----------------------------------------------------------------------
# picture.tcl
# Picture of the placed or routed block
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M9 straps and their pins cover nearly half the die and hide the
# cells, so they are taken out of this session's copy of the design. The
# display controls need a window, which this session does not open.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
        }
    }
}

# On a routed design only the clock nets keep their wires, so that the
# tree shows over the cells.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

save_image -resolution 0.2 $::env(PICTURE_FILE)
