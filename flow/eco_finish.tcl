# ----------------------------------------------------------------------
# eco_finish.tcl
# Spliced ECO layout read back, checked and written
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] stage.tcl]

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
read_def [file join $stage_dir 2_route.def]
set clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set final_dir  $::env(FINAL_DIR)
set report_dir [file join $stage_dir reports]
file mkdir $final_dir $report_dir

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_placement -verbose

set antennas [check_antennas -report_file [file join $report_dir antenna.rpt]]
puts "finish: $antennas antenna violations"

check_routed_rules [file join $report_dir drc.rpt]

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------
# Finished database
# ----------------------------------------------------------------------

write_stage 3_finish
write_db      [file join $final_dir ime.odb]
write_def     [file join $final_dir ime.def]
write_verilog [file join $final_dir ime.v]
