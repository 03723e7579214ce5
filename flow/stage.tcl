# ----------------------------------------------------------------------
# stage.tcl
# Checkpoint reading and writing shared by the stages
# ----------------------------------------------------------------------

set place_dir $::env(PLACE_DIR)
set stage_dir $place_dir
if {[info exists ::env(STAGE_DIR)]} {
    set stage_dir $::env(STAGE_DIR)
}
file mkdir $stage_dir

if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# Steps that take the layout tool's own commands
source $::env(LAYOUT_STEPS)

# A checkpoint of this flow lies in its own folder, or earlier in the
# placement folder.
proc stage_file {name} {
    foreach dir [list $::stage_dir $::place_dir] {
        if {[file exists [file join $dir $name.odb]]} {
            return [file join $dir $name.odb]
        }
    }
    error "no checkpoint $name in $::stage_dir or $::place_dir"
}

proc read_stage {name} {
    foreach lib $::env(LIB_SLOW) {
        read_liberty $lib
    }
    read_db [stage_file $name]
    read_sdc $::env(SYNTH_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# From the clock tree on, both corners are timed, and the SDC is read
# with propagated clocks once the tree stands.
proc read_stage_corners {name tree_built} {
    define_corners slow fast
    foreach lib $::env(LIB_SLOW) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(LIB_FAST) {
        read_liberty -corner fast $lib
    }
    read_db [stage_file $name]
    set ::clock_tree_built $tree_built
    read_sdc $::env(SYNTH_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Hold is repaired in the shift mode too, at the fast corner. Both SDCs
# are read again here, on the wires of the stage, because their port
# budgets count from a register picked at the mean clock arrival when
# the SDC is read. The wires must be estimated again afterwards.
proc read_shift_mode {} {
    set_mode func
    read_sdc $::env(SYNTH_SDC)
    set_mode shift
    define_scene shift_fast -mode shift -liberty $::env(LIB_FAST)
    read_sdc $::env(SHIFT_SDC)
    set_mode func
}

# Worst and total slack of setup and hold at each corner
proc report_corners {file_name} {
    set file [open $file_name w]
    puts $file [format "%-8s %12s %12s %12s %12s" corner "setup ps" "setup tns" "hold ps" "hold tns"]
    foreach corner {slow fast} {
        puts $file [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $file
    set file [open $file_name]
    puts [read $file]
    close $file
}

# The .def goes beside the .odb because the open tools read only DEF.
proc write_stage {name} {
    write_db  [file join $::stage_dir $name.odb]
    write_def [file join $::stage_dir $name.def]
}
