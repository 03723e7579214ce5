# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the ime block
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF

# ----------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------

set core_period 800

create_clock -name clk -period $core_period [get_ports clk]

# ----------------------------------------------------------------------
# Register interface clock
# ----------------------------------------------------------------------

# The gate opens on every second clk pulse while axi_phase is high, so
# axi_clk is clk divided by two. It is defined on the gate's output pin
# because the gate itself is the divider.
create_generated_clock -name axi_clk \
    -source [get_ports clk] \
    -edges {1 2 5} \
    [get_pins u_axi_clock_gate/u_icg/GCLK]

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

# Scan is off in functional mode, so the scan muxes pass functional data
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_ports [at_mean_arrival clk]
set axi_ports  [at_mean_arrival axi_clk]

# West, reference fetch
set_input_delay  {*}$core_ports -max 480 [get_ports {ref_data[*] ref_valid}]
set_input_delay  {*}$core_ports -min 0   [get_ports {ref_data[*] ref_valid}]
set_output_delay {*}$core_ports -max 480 [get_ports ref_ready]
set_output_delay {*}$core_ports -min 0   [get_ports ref_ready]

# West, neighbour results in
set_input_delay  {*}$core_ports -max 445 [get_ports {nbr_in_data[*] nbr_in_valid}]
set_input_delay  {*}$core_ports -min 0   [get_ports {nbr_in_data[*] nbr_in_valid}]
set_output_delay {*}$core_ports -max 445 [get_ports nbr_in_ready]
set_output_delay {*}$core_ports -min 0   [get_ports nbr_in_ready]

# North, current block
set_input_delay  {*}$core_ports -max 355 [get_ports {cur_data[*] cur_valid}]
set_input_delay  {*}$core_ports -min 0   [get_ports {cur_data[*] cur_valid}]
set_output_delay {*}$core_ports -max 355 [get_ports cur_ready]
set_output_delay {*}$core_ports -min 0   [get_ports cur_ready]

# East, results
set_output_delay {*}$core_ports -max 400 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$core_ports -min 0   [get_ports {res_data[*] res_valid}]
set_input_delay  {*}$core_ports -max 400 [get_ports res_ready]
set_input_delay  {*}$core_ports -min 0   [get_ports res_ready]

# East, neighbour results out
set_output_delay {*}$core_ports -max 445 [get_ports {nbr_out_data[*] nbr_out_valid}]
set_output_delay {*}$core_ports -min 0   [get_ports {nbr_out_data[*] nbr_out_valid}]
set_input_delay  {*}$core_ports -max 445 [get_ports nbr_out_ready]
set_input_delay  {*}$core_ports -min 0   [get_ports nbr_out_ready]

# South, register interface
set axi_inputs [get_ports {
    s_axi_awaddr[*] s_axi_awvalid
    s_axi_wdata[*]  s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready
    s_axi_araddr[*] s_axi_arvalid
    s_axi_rready
}]
set axi_outputs [get_ports {
    s_axi_awready
    s_axi_wready
    s_axi_bresp[*]  s_axi_bvalid
    s_axi_arready
    s_axi_rdata[*]  s_axi_rresp[*] s_axi_rvalid
}]
set_input_delay  {*}$axi_ports -max 710 $axi_inputs
set_input_delay  {*}$axi_ports -min 0   $axi_inputs
set_output_delay {*}$axi_ports -max 710 $axi_outputs
set_output_delay {*}$axi_ports -min 0   $axi_outputs

# South, divided clock phase
set_input_delay  {*}$core_ports -max 400 [get_ports axi_phase]
set_input_delay  {*}$core_ports -min 0   [get_ports axi_phase]

# South, scan
set_input_delay  {*}$core_ports -max 400 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay  {*}$core_ports -min 0   [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core_ports -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_ports -min 0   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the clear pins of
# their synchronizers. The assertion is bounded to one core period from
# the port, and the release needs no hold check because the second stage
# of each synchronizer absorbs it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
