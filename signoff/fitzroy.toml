# ==========================================================================
# fitzroy.toml : sign-off configuration of the top level
# ==========================================================================

include = "signoff/fitzroy.limits.toml"
design  = "design.json"
patience = 3

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/fitzroy/synth/fitzroy.v"
def   = "build/fitzroy/final/fitzroy.def"
gds   = "build/fitzroy/final/fitzroy.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fitzroy_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fitzroy_shift.sdc"]

# --------------------------------------------------------------------------
# Budgets of the handshake outputs and inputs
# --------------------------------------------------------------------------

# The ready of an input stream and the ready of an output stream take the
# budget of their stream.
[[timing.port]]
name      = ["bits_in_tready", "bits_in_space*"]
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["bits_out_tready"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["coef_in_tready"]
modes     = ["func"]
output_ns = [0.0, 0.60]

[[timing.port]]
name      = ["coef_out_tready"]
modes     = ["func"]
input_ns  = [0.0, 0.60]

# Scan ports carry no function-mode data; they keep half a period as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets are asserted asynchronously. In shift, test_mode bypasses
# their synchronizers, so the entry holds in function mode.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset is taken through a two-stage synchronizer on the clock of its own domain"

# --------------------------------------------------------------------------
# Constant and unread ports
# --------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the register port answers OKAY or SLVERR only, so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_wstrb*"]
reason = "registers are whole 32-bit words and write strobes are ignored, so neither the two low address bits nor the strobes are read"

[[allow]]
what   = "unread_input"
names  = ["coef_in_tlast"]
reason = "the coefficient dealer counts five beats a block, so the last-beat flag of pass 2 is not needed"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "lane"
lef  = "build/lane/views/lane.lef"
gds  = "build/lane/final/lane.gds"
lib  = { slow = "build/lane/views/lane_SS.lib", typical = "build/lane/views/lane_TT.lib", fast = "build/lane/views/lane_FF.lib" }

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The SRAMs' views state only a small energy per access, so each SRAM also
# counts with the power that the specification sets for its size. The lanes
# count with the power of their own run.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# Each supply is fed from its bumps, 50 um apart, VSS offset by half a pitch
# from VDD. A bump is a 16 um pad over the M9 straps, and feeds every strap
# of its net that reaches under it at four points 4 um apart. The bumps
# whose pad covers no strap of their net feed nothing: on VDD the column at
# x = 125 um and the three over the notch's south edge, on VSS the column
# at x = 100 um.
sources.VDD = [
    ["M9", 28.8, 19], ["M9", 28.8, 23], ["M9", 28.8, 27], ["M9", 28.8, 31],
    ["M9", 28.8, 69], ["M9", 28.8, 73], ["M9", 28.8, 77], ["M9", 28.8, 81],
    ["M9", 28.8, 119], ["M9", 28.8, 123], ["M9", 28.8, 127], ["M9", 28.8, 131],
    ["M9", 28.8, 169], ["M9", 28.8, 173], ["M9", 28.8, 177], ["M9", 28.8, 181],
    ["M9", 28.8, 219], ["M9", 28.8, 223], ["M9", 28.8, 227], ["M9", 28.8, 231],
    ["M9", 28.8, 269], ["M9", 28.8, 273], ["M9", 28.8, 277], ["M9", 28.8, 281],
    ["M9", 28.8, 319], ["M9", 28.8, 323], ["M9", 28.8, 327], ["M9", 28.8, 331],
    ["M9", 72, 19], ["M9", 72, 23], ["M9", 72, 27], ["M9", 72, 31],
    ["M9", 72, 69], ["M9", 72, 73], ["M9", 72, 77], ["M9", 72, 81],
    ["M9", 72, 119], ["M9", 72, 123], ["M9", 72, 127], ["M9", 72, 131],
    ["M9", 72, 169], ["M9", 72, 173], ["M9", 72, 177], ["M9", 72, 181],
    ["M9", 72, 219], ["M9", 72, 223], ["M9", 72, 227], ["M9", 72, 231],
    ["M9", 72, 269], ["M9", 72, 273], ["M9", 72, 277], ["M9", 72, 281],
    ["M9", 72, 319], ["M9", 72, 323], ["M9", 72, 327], ["M9", 72, 331],
    ["M9", 180, 19], ["M9", 180, 23], ["M9", 180, 27], ["M9", 180, 31],
    ["M9", 180, 69], ["M9", 180, 73], ["M9", 180, 77], ["M9", 180, 81],
    ["M9", 180, 119], ["M9", 180, 123], ["M9", 180, 127], ["M9", 180, 131],
    ["M9", 223.2, 19], ["M9", 223.2, 23], ["M9", 223.2, 27], ["M9", 223.2, 31],
    ["M9", 223.2, 69], ["M9", 223.2, 73], ["M9", 223.2, 77], ["M9", 223.2, 81],
    ["M9", 223.2, 119], ["M9", 223.2, 123], ["M9", 223.2, 127], ["M9", 223.2, 131],
    ["M9", 266.4, 19], ["M9", 266.4, 23], ["M9", 266.4, 27], ["M9", 266.4, 31],
    ["M9", 266.4, 69], ["M9", 266.4, 73], ["M9", 266.4, 77], ["M9", 266.4, 81],
    ["M9", 266.4, 119], ["M9", 266.4, 123], ["M9", 266.4, 127], ["M9", 266.4, 131],
]
sources.VSS = [
    ["M9", 47.2, 44], ["M9", 47.2, 48], ["M9", 47.2, 52], ["M9", 47.2, 56],
    ["M9", 47.2, 94], ["M9", 47.2, 98], ["M9", 47.2, 102], ["M9", 47.2, 106],
    ["M9", 47.2, 144], ["M9", 47.2, 148], ["M9", 47.2, 152], ["M9", 47.2, 156],
    ["M9", 47.2, 194], ["M9", 47.2, 198], ["M9", 47.2, 202], ["M9", 47.2, 206],
    ["M9", 47.2, 244], ["M9", 47.2, 248], ["M9", 47.2, 252], ["M9", 47.2, 256],
    ["M9", 47.2, 294], ["M9", 47.2, 298], ["M9", 47.2, 302], ["M9", 47.2, 306],
    ["M9", 47.2, 344], ["M9", 47.2, 348],
    ["M9", 155.2, 44], ["M9", 155.2, 48], ["M9", 155.2, 52], ["M9", 155.2, 56],
    ["M9", 155.2, 94], ["M9", 155.2, 98], ["M9", 155.2, 102], ["M9", 155.2, 106],
    ["M9", 155.2, 144], ["M9", 155.2, 148], ["M9", 155.2, 152], ["M9", 155.2, 156],
    ["M9", 155.2, 194], ["M9", 155.2, 198], ["M9", 155.2, 202], ["M9", 155.2, 206],
    ["M9", 155.2, 244], ["M9", 155.2, 248], ["M9", 155.2, 252], ["M9", 155.2, 256],
    ["M9", 155.2, 294], ["M9", 155.2, 298], ["M9", 155.2, 302], ["M9", 155.2, 306],
    ["M9", 155.2, 344], ["M9", 155.2, 348],
    ["M9", 198.4, 44], ["M9", 198.4, 48], ["M9", 198.4, 52], ["M9", 198.4, 56],
    ["M9", 198.4, 94], ["M9", 198.4, 98], ["M9", 198.4, 102], ["M9", 198.4, 106],
    ["M9", 198.4, 144], ["M9", 198.4, 148], ["M9", 198.4, 152], ["M9", 198.4, 156],
    ["M9", 241.6, 44], ["M9", 241.6, 48], ["M9", 241.6, 52], ["M9", 241.6, 56],
    ["M9", 241.6, 94], ["M9", 241.6, 98], ["M9", 241.6, 102], ["M9", 241.6, 106],
    ["M9", 241.6, 144], ["M9", 241.6, 148], ["M9", 241.6, 152], ["M9", 241.6, 156],
    ["M9", 306.4, 44], ["M9", 306.4, 48], ["M9", 306.4, 52], ["M9", 306.4, 56],
    ["M9", 306.4, 94], ["M9", 306.4, 98], ["M9", 306.4, 102], ["M9", 306.4, 106],
    ["M9", 306.4, 144], ["M9", 306.4, 148], ["M9", 306.4, 152], ["M9", 306.4, 156],
]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
