# ----------------------------------------------------------------------
# ime_1250.limits.toml
# Sign-off limits of the 1.25 GHz grade of ime
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power and static drop at the slow corner, where every target holds
[power]
corner = "SS"

# Macro power for the drop analysis, scaled from 1.125 GHz by the access
# rate (10/9)
[power.macro_mw]
fakeram7_128x64 = 1.666667
fakeram7_64x256 = 3.333333
fakeram_256x64  = 2.222222

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 1.6
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
period_ns      = 0.8
uncertainty_ns = [0.010, 0.030]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Reference fetch
[[timing.port]]
name      = "ref_*"
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Current block
[[timing.port]]
name      = "cur_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Crossing bus
[[timing.port]]
name      = "nbr_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Results
[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Register interface
[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Divided clock phase
[[timing.port]]
name      = "axi_phase"
modes     = ["func"]
input_ns  = [0.0, 0.400]

# Other ports in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# ----------------------------------------------------------------------
# Bench figures
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_mb_cycles"
max    = 4296

[[goal]]
figure = "bench_search_latency_cycles"
max    = 13

[[goal]]
figure = "bench_crossing_latency_cycles"
max    = 3

# Outline of release 1.2, so that the top takes either grade
# (core 257.4 x 161.5 um, die 261.7 x 165.8 um)
[[goal]]
figure = "die_area_um2"
max    = 43390
