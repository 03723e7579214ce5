# ----------------------------------------------------------------------
# handoff.tcl
# Abstract and timing views of the finished block
# ----------------------------------------------------------------------

foreach name {HANDOFF_VIEW HANDOFF_DB HANDOFF_LIBS HANDOFF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff: $name is not set"
        exit 2
    }
}

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set view_file $::env(HANDOFF_FILE)

switch -- $::env(HANDOFF_VIEW) {
    abstract {
        write_abstract_lef $view_file
        puts "handoff: wrote $view_file"
    }
    timing {
        foreach name {HANDOFF_SDC HANDOFF_SPEF HANDOFF_LIBRARY} {
            if {![info exists ::env($name)] || $::env($name) eq ""} {
                puts "handoff: $name is not set"
                exit 2
            }
        }
        read_sdc $::env(HANDOFF_SDC)
        read_spef $::env(HANDOFF_SPEF)

        write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] $view_file
        puts "handoff: wrote $view_file"
    }
    default {
        puts "handoff: unknown HANDOFF_VIEW $::env(HANDOFF_VIEW)"
        exit 2
    }
}
