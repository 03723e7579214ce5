# ----------------------------------------------------------------------
# floorplan.tcl
# Die, core, rows and tracks from the synthesized area
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

# ----------------------------------------------------------------------
# Netlist and libraries
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design ime
read_sdc $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]

# The window bank stacks six pairs in the full height, so never go below
# its macros plus one row pair between neighbours.
set window_height [expr {[[[ord::get_db] findMaster $window_master] getHeight] / double($dbu)}]
set core_height [expr {max($core_height, 6 * $window_height + 5 * 2 * $row_height)}]

set core_height [expr {2 * $row_height * ceil($core_height / (2 * $row_height))}]
set core_width  [expr {$site_width * ceil($core_area / $core_height / $site_width)}]

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f %%" \
          $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

write_stage 1_floorplan
