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
