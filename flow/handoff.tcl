# ----------------------------------------------------------------------
# handoff.tcl
# Abstract view of the finished block
# ----------------------------------------------------------------------

foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: $name is not set"
        exit 2
    }
}

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

write_abstract_lef $::env(HANDOFF_FILE)
puts "handoff: wrote $::env(HANDOFF_FILE)"
