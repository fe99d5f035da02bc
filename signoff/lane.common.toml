# ==========================================================================
# lane.common.toml : lane sign-off settings shared by every grade
# ==========================================================================

# --------------------------------------------------------------------------
# Port drivers and loads
# --------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The tile banks belong to the top; the top's RTL around the lane in the
# testbench needs their model.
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

# --------------------------------------------------------------------------
# Coverage
# --------------------------------------------------------------------------

# The lane is built with one block buffer, so the buffer ring has a single
# index and every select of it is always 1.
[[coverage.exclude]]
module = "lane_blockbuf"
text   = ["return (index == 2'(COUNT - 1)) ? 2'd0 : index + 2'd1;"]
reason = "with BLOCK_BUFFERS = 1 the ring index is always COUNT - 1 = 0, so the increment arm is never taken; tests/block_buffers.sh runs the workload at 2 and 3 buffers"

[[coverage.exclude]]
module = "lane_blockbuf"
text   = ["if (sym_select[b]) begin"]
reason = "with BLOCK_BUFFERS = 1 the only buffer is always the selected one, so the false arm needs a second buffer"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
