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
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
