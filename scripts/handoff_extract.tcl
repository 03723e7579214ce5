# ----------------------------------------------------------------------
# handoff_extract.tcl
# Parasitics of the finished layout for the hand-off
# ----------------------------------------------------------------------

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff extract: $name is not set"
        exit 2
    }
}

foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Cut resistances in ohms, the platform's via values, which the
# technology LEF lacks
set tech [ord::get_db_tech]
foreach {layer ohms} {
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8
    V6  8.2   V7  8.2   V8  6.3   V9  6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "handoff extract: wrote $::env(EXTRACT_SPEF)"
