# ----------------------------------------------------------------------
# cell_mix.tcl
# Cell count, flops and threshold mix of a netlist
# ----------------------------------------------------------------------

# Usage: tclsh cell_mix.tcl NETLIST.v RESULTS.rpt|- [SLVT_LIMIT_PCT]
# Exits 1 when the SLVT share of standard cells is over the limit. Tap
# and fill cells are left out of the count. With - for the synthesis
# results, no area is given.

lassign $argv netlist results limit
if {$limit eq ""} {
    set limit 32
}

set channel [open $netlist]
set text [read $channel]
close $channel

set cells  0
set macros 0
set flops  0
set gates  0
array set flavour {L 0 SL 0 R 0}

foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\(} $text] {
    if {[regexp {^fakeram} $master]} {
        incr macros
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    incr flavour($vt)
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[regexp {^ICG} $master]} {
        incr gates
    }
}

if {$cells == 0} {
    puts stderr "no standard cell found in $netlist"
    exit 1
}

set area ""
if {$results ne "-"} {
    set channel [open $results]
    foreach line [split [read $channel] \n] {
        if {[regexp {^area\s+(\S+)} $line -> value]} {
            set area $value
        }
    }
    close $channel
    if {$area eq ""} {
        puts stderr "no area in $results"
        exit 1
    }
}

set share [expr {100.0 * $flavour(SL) / $cells}]

puts [format "%-22s %10d" "standard cells" $cells]
puts [format "%-22s %10d" "macros" $macros]
puts [format "%-22s %10d" "flops" $flops]
puts [format "%-22s %10d" "clock gates" $gates]
puts [format "%-22s %10d" "LVT cells" $flavour(L)]
puts [format "%-22s %10d" "SLVT cells" $flavour(SL)]
puts [format "%-22s %10d" "RVT cells" $flavour(R)]
puts [format "%-22s %10.1f %%" "SLVT share" $share]
if {$area ne ""} {
    puts [format "%-22s %10.1f um2" "cell and macro area" $area]
}

if {$share > $limit} {
    puts stderr [format "SLVT share %.1f%% is over the limit of %s%%" $share $limit]
    exit 1
}
