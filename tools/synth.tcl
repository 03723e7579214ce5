# ----------------------------------------------------------------------
# synth.tcl
# Flat synthesis of the ime block
# ----------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl OUT_DIR COLUMNS SDC
# File lists come from the environment (LIB_SLOW, TECH_LEF, SC_LEF,
# RTL_FILES).

lassign $argv out_dir columns sdc_file
set report_dir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN and be swapped
# for SDFH later. The platform's fractional sizes and scan flops stay out.
# The full adder cell drives its inverted sums with slews of 300 ps at SS,
# and its chains missed the clock by 1.7 ns after placement, so adders
# are built from plain gates. RVT is left to the power recovery after
# routing.
set barred_cells {
    FAx1_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_SL
    DHL*_ASAP7_75t_SL
    DLL*_ASAP7_75t_SL
    ICG*_ASAP7_75t_SL
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    *_ASAP7_75t_R
}

read_liberty -dont_use $barred_cells $::env(LIB_SLOW)

# Wire estimates from the kit's layers and cell pins
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Flattened names keep the slash, so the SDC finds the clock gate pin
set_flatten_separator /

# Registers keep their names and polarity, so that equivalence and the
# sign-off register check can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ime -parameter COLUMNS=$columns $::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, which
# is the ideal edge here. A zero latency keeps the tree depth that the
# estimate would add from being charged to the ports.
set_clock_latency 0 [all_clocks]

# Paths between registers get 25% beyond the derate of the constraints,
# which leaves room for what placement and repair lose. At 800 ps, 15%
# left the lanes of the cost array 30.7 ps short of the placed target
# of 36.7 ps, and 25% left them 62.8 ps.
set_layout_estimate -figures {derate 0.25}

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

file mkdir $report_dir
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/ime.v

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_results                 > $report_dir/results.rpt
report_cell_usage -flat        > $report_dir/cell_usage.rpt
report_design_area             > $report_dir/area.rpt
report_checks -path_count 20   > $report_dir/checks.rpt
report_estimate -path_count 20 > $report_dir/estimate.rpt
