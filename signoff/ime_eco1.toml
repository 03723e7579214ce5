# ----------------------------------------------------------------------
# ime_eco1.toml
# Sign-off configuration of the range edge ECO
# ----------------------------------------------------------------------

include = "signoff/ime.limits.toml"
name    = "ime_eco1"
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
# Frozen release 1.1 layout
# ----------------------------------------------------------------------

# The supply grid (M8, M9 and the vias that land on them) must stay as
# drawn, so the grid's drop and rules carry over.
[frozen]
start  = "$start/ime.def"
keep   = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "V8", "M9"]
except = [
    "_088165_", "_088192_", "_088193_", "_088211_", "_088231_", "_088232_",
    "_088257_", "_088258_", "_088280_", "_088281_", "_088297_", "_088298_",
    "_088579_", "_094293_", "_094324_", "_094326_", "_094327_", "_095943_",
    "_095944_", "_095997_", "_095998_", "_096040_", "_096041_", "_096082_",
    "_096083_", "_096121_", "_096122_", "_096143_", "_096144_", "_114209_",
    "_114210_", "_115237_", "_115238_", "_124809_", "_128371_",
]
reason = "The excepted cells are the old data-input gates of the 16 changed result queue flops (16 AO32, 15 INV, 2 OA211, 2 OA222), which the sweep of flow/eco1_edit.tcl removes once the copied cones drive those flops; no start cell moves"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# Synthesis of the patched copy gives 215 cells more than release 1.1's
# synthesis (75,510 against 75,295), so the net change is bounded at 430.
[[goal]]
figure = "net_cell_change"
value  = "cells_added - cells_removed"
max    = 430

[[goal]]
figure = "cells_moved"
max    = 0

# Recorded beside the copied cone, which holds 51 gates of the patched
# netlist (build/eco1/cone/report.txt); the repair adds none.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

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
