# ----------------------------------------------------------------------
# pins.tcl
# Block pins of release 1.2, from the outline table
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

read_stage 2_macros

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Both grades take the same slot at the top, so every signal pin keeps
# the layer and shape of release 1.2. The table was written from that
# layout, whose pins the side constraints of release 1.1 placed.
set table [open [file join [file dirname [info script]] $pin_table]]
set placed 0

while {[gets $table line] >= 0} {
    if {[lindex $line 0] ne "pin"} {
        continue
    }
    lassign $line kind name layer_name x1 y1 x2 y2 x y orient

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: no port $name in the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
}
close $table

# Every signal port of the netlist must have found its pin.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] is not in $pin_table"
    }
}
puts "pins: $placed pins placed from $pin_table"

write_stage 3_pins
