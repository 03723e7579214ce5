# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints of the ime block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set shift_period 10000

# The register interface gate is held open by test_mode, so its registers
# shift on clk itself and need no clock of their own.
create_clock -name clk -period $shift_period [get_ports clk]

# ----------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at one corner only, so their delays are derated
# 10% each way to cover the corners that they lack.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, and every clock gate
# is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set shift_ports [at_mean_arrival clk]

set timed_inputs [get_ports {
    axi_phase
    ref_data[*]     ref_valid
    nbr_in_data[*]  nbr_in_valid
    cur_data[*]     cur_valid
    res_ready
    nbr_out_ready
    s_axi_awaddr[*] s_axi_awvalid
    s_axi_wdata[*]  s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arvalid
    s_axi_rready
    scan_in[*]      scan_en        test_mode
}]

set_input_delay  {*}$shift_ports -max 4000 $timed_inputs
set_input_delay  {*}$shift_ports -min 0    $timed_inputs
set_output_delay {*}$shift_ports -max 4000 [all_outputs]
set_output_delay {*}$shift_ports -min 0    [all_outputs]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# The resets stay asynchronous in shift mode and reach only the clear
# pins of their synchronizers, which are off the chains. Their assertion
# is bounded to one functional period and the release has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
