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
    ports {
        if {![file isfile $view_file] || [file size $view_file] == 0} {
            puts "handoff: $view_file is missing or empty"
            exit 1
        }

        # A pin counts only with a shape, which gives its location.
        set pins [dict create]
        set pin ""
        set file [open $view_file]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin [string map {\\ {}} $name]
                dict set pins $pin 0
            } elseif {$pin ne "" && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
                dict incr pins $pin
            } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [string map {\\ {}} $name] eq $pin} {
                set pin ""
            }
        }
        close $file
        set missing {}
        foreach bterm [$block getBTerms] {
            set name [string map {\\ {}} [$bterm getName]]
            if {![dict exists $pins $name] || [dict get $pins $name] == 0} {
                lappend missing $name
            }
        }
        puts [format "handoff: %d ports, %d pins in %s" [llength [$block getBTerms]] [dict size $pins] $view_file]
        if {[llength $missing] > 0} {
            puts "handoff: [llength $missing] ports without a pin, first [lrange $missing 0 9]"
            exit 1
        }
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
