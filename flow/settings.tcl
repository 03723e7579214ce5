# ----------------------------------------------------------------------
# settings.tcl
# Floorplan, placement and scan settings of the ime block
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline of release 1.2, which 48% starting utilization gave at
# 1.6 to 1, so that both grades take the same slot at the top
set die_width           261.684
set die_height          165.780
set core_margin         2.16
set site_name           asap7sc7p5t

# ----------------------------------------------------------------------
# Macros and channels
# ----------------------------------------------------------------------

set window_master       fakeram7_128x64
set current_master      fakeram7_64x256
set stats_master        fakeram_256x64

set window_channel      12.0
set current_channel     28.0
set stats_channel       10.0
set multiplier_strip    8.1

# Centre of the current bank as a share of the width east of the window bank
set array_centre        0.45

set macro_halo          1.08

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25
set tap_reach           30

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

set signal_bottom       M2
set signal_top          M7
set clock_bottom        M4
set pin_layer_across    M6
set pin_layer_down      M5
set supply_layers       {M1 M2 M8 M9}

set pin_table           outline_1.2.txt

set pin_sides {
    west  {ref_* nbr_in_*}
    north {cur_*}
    east  {res_* nbr_out_*}
    south {s_axi_* clk rst_n axi_phase scan_* test_mode}
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains         16
set scan_master_from    DFFHQN
set scan_master_to      SDFH
set scan_excluded       {u_core_reset_sync u_axi_reset_sync u_west_reset_sync u_west_axi_reset_sync
                         u_north_reset_sync u_north_axi_reset_sync u_east_reset_sync
                         u_core_reset_crossing u_axi_reset_crossing}

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Pitch derived in the block specification, section 6.5, from the
# longest wire that a metal-only change may add at 800 ps
set spare_pitch         24.3
set spare_keepout       2.0
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_contents {
    INVx1_ASAP7_75t_L     3
    INVx2_ASAP7_75t_L     1
    BUFx2_ASAP7_75t_L     2
    NAND2x1_ASAP7_75t_L   3
    NOR2x1_ASAP7_75t_L    3
    AOI21x1_ASAP7_75t_L   2
    OAI21x1_ASAP7_75t_L   2
    AO22x1_ASAP7_75t_L    2
    DFFHQNx1_ASAP7_75t_L  1
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.62
set port_buffer_cell    BUFx4_ASAP7_75t_L
set timing_derate       0.05
set placed_setup_margin 45

# Bus station regions lie this far inside the regions of the bus plan.
# After placement the tree stage moved window beat registers by up to
# 3.6 um, and the regions end with placement.
set bus_region_margin   4.0

# Height of the west crossing slice's region below the lowest nbr_in pin
set crossing_depth      20.0

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.018
set strap_width         1.2
set strap_pitch         5.4
set cut_pitch           0.114
set stack_columns       4
set edge_strap_spacing  2.0
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

# Scan flops are placed by the swap alone, and DFFHQx4 has no scan twin.
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# ----------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------

# The drop analysis counts each SRAM at the grade's figure in its limits
# file, since the SRAM views carry no power of their own.
set limits_file         $::env(LIMITS_FILE)
set macro_power         [dict create]
set limits_section      ""
foreach line [split [read [open $limits_file]] \n] {
    if {[regexp {^\s*\[([^]]+)\]} $line -> limits_section]} {
        continue
    }
    if {$limits_section eq "power.macro_mw"
        && [regexp {^\s*(\w+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
        dict set macro_power $master [expr {$milliwatts * 1e-3}]
    }
}
foreach master [list $window_master $current_master $stats_master] {
    if {![dict exists $macro_power $master]} {
        error "no power of $master in $limits_file"
    }
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

set clock_wire_layer    M5
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      50

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set setup_margin        0

# Hold slack kept in hand at each repair, on top of the hold uncertainty,
# derived in the block specification, section 5.1.1. The routed margin
# covers the difference from sign-off, and the one before it the change
# to extracted wires as well.
set cts_hold_margin     0
set route_hold_margin   9
set routed_hold_margin  8

# Delay cells give up to 2.4 times a buffer's delay in one cell. They are
# free for hold repair alone, so that no setup or slew repair picks them.
set hold_delay_cells    {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set route_time_limit    5400
set repair_rounds       3
