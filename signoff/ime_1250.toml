# ----------------------------------------------------------------------
# ime_1250.toml
# Sign-off configuration of the 1.25 GHz grade of ime
# ----------------------------------------------------------------------

include = "signoff/ime_1250.limits.toml"
# The release's sources are a patched copy (flow/sources.mk)
design  = "build/sources/design.json"

# The finished layout; a trial layout elsewhere is judged with -D final=DIR
[vars]
final = "build/final"

[files]
synth = "build/synth/ime.v"
def   = "$final/ime.def"
gds   = "$final/ime.gds"

# ----------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------

# The kit's DRC samples windows, so the M8 and M9 rules also run over the
# whole die.
[decks]
own = ["scripts/supply_rules.drc"]

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The backpressure run again, with a second long sink stop from result
# beat 14, so that beats of macroblocks 4 and 5 wait in the result store
[[extra_bench]]
top       = "late_stop_tb"
files     = ["build/sources/tb/ime_tb.sv", "build/sources/tests/late_stop_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=backpressure"]

# The late stops must catch a store that loses the macroblock index bit
# 2 in one slot, which the locked bench alone lets pass
[[fault]]
name    = "store_slot"
patch   = "tests/faults/store_slot.patch"
command = "make late-stop"
says    = "late-stop: BENCH FAIL on the RTL"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
reason = "Both resets assert asynchronously and release through a two-stage synchronizer on their own clock. Each domain takes the other's synchronized reset through two more stages of its own clock (reset_crossing), which this search does not see because axi_clk is gated from clk"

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
