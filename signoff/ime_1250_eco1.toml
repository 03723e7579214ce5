# ----------------------------------------------------------------------
# ime_1250_eco1.toml
# Sign-off configuration of the result stall flags ECO
# ----------------------------------------------------------------------

include = "signoff/ime_1250.limits.toml"
name    = "ime_1250_eco1"
design  = "build/eco1/design.json"

[vars]
eco   = "build/eco1"
start = "build/final"

[files]
synth = "$eco/synth/ime.v"
def   = "$eco/final/ime.def"
gds   = "$eco/final/ime.gds"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# The kit's DRC samples windows, so the M8 and M9 rules also run over the
# whole die.
[decks]
own = ["scripts/supply_rules.drc"]

# ----------------------------------------------------------------------
# Frozen release 2.0 layout
# ----------------------------------------------------------------------

# A metal-only change: every cell stays as placed, and the wires and vias
# from V5 up stay as drawn.
[frozen]
start  = "$start/ime.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M6", "V5", "M7", "V6", "M8", "V7", "M9", "V8"]

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The edit list (flow/eco1_edits.tcl) routes 59 nets: the 34 new nets of
# the change, 16 start nets that gain a branch to a spare input, 6 nets
# that lose the load moved by a cut (four read data bits and two scan
# links), and the tie nets of the three islands used.
[[goal]]
figure = "nets_rerouted"
max    = 59

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The backpressure run again, with a second long sink stop from result
# beat 14, so that beats of macroblocks 4 and 5 wait in the result store
[[extra_bench]]
top       = "late_stop_tb"
files     = ["$eco/tb/ime_tb.sv", "$eco/tests/late_stop_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=backpressure"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["$eco/tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["$eco/tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["$eco/tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func"]
reason = "Both resets assert asynchronously and release through a two-stage synchronizer on their own clock"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The chains are stitched by location after global placement"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
    "s_axi_wstrb[3]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
    "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
    "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
    "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
    "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
    "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "Registers are word-aligned, and no register holds data in these bits or byte lane"

[[allow]]
what   = "constant_output"
names  = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]"]
reason = "Bits 4 to 0 of every result beat are zero in the beat format"
