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

        # The model keeps one set of clock-to-output arcs for each clock
        # pin and takes it from one clock only, so an output that registers
        # of a divided clock reach too loses their times. A second model
        # times those registers on the master through their clock gate,
        # and its output arcs replace the first model's.
        if {[info exists ::env(HANDOFF_OUTPUT_FILE)] && $::env(HANDOFF_OUTPUT_FILE) ne ""} {
            foreach clock [all_clocks] {
                if {![get_property $clock is_generated]} {
                    continue
                }
                set first_edge [lindex [$clock waveform] 0]
                if {abs($first_edge) > 1e-15} {
                    puts "handoff: [get_name $clock] rises at $first_edge s, not with its master"
                    exit 1
                }
                puts "handoff: [get_name $clock] timed on its master for the output arcs"
                delete_generated_clock $clock
            }
            write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [$block getName] \
                $::env(HANDOFF_OUTPUT_FILE)
            puts "handoff: wrote $::env(HANDOFF_OUTPUT_FILE)"
        }
    }
    default {
        puts "handoff: unknown HANDOFF_VIEW $::env(HANDOFF_VIEW)"
        exit 2
    }
}
