# ----------------------------------------------------------------------
# stage.tcl
# Checkpoint reading and writing shared by the stages
# ----------------------------------------------------------------------

set place_dir $::env(PLACE_DIR)
file mkdir $place_dir

if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

proc read_stage {name} {
    foreach lib $::env(LIB_SLOW) {
        read_liberty $lib
    }
    read_db [file join $::place_dir $name.odb]
    read_sdc $::env(SYNTH_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The .def goes beside the .odb because the open tools read only DEF.
proc write_stage {name} {
    write_db  [file join $::place_dir $name.odb]
    write_def [file join $::place_dir $name.def]
}
