# ==========================================================================
# fitzroy.common.toml : sign-off settings shared by every top release
# ==========================================================================

patience = 3

related_clocks = [["clk_core", "clk_cfg"]]

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

# Each configuration names its grade's constraints and lane in [vars].
[[mode]]
name = "func"
sdc  = ["$func_sdc"]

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
lef  = "$lane/views/lane.lef"
gds  = "$lane/final/lane.gds"
lib  = { slow = "$lane/views/lane_SS.lib", typical = "$lane/views/lane_TT.lib", fast = "$lane/views/lane_FF.lib" }

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The SRAMs' views state only a small energy per access, so each SRAM also
# counts with the power that the specification sets for its size. The lanes
# count with the power of their own run.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64  = 2.0

# Each supply is fed from its bumps at the feed points that the power grid
# script lists in signoff/fitzroy.bumps.toml: 50 um apart, VSS offset by
# half a pitch from VDD, each bump a 16 um pad over three M9 straps of its
# net.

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

# Both state registers hold 9 named codes in 4 bits. Every transition goes
# to a named code and reset clears them, so no input leads to codes 9 to 15.
# In table_builder the text also matches the empty defaults of the scratch
# and table port multiplexers, which are covered in the phases that have no
# item of their own.
[[coverage.exclude]]
module = "builder_lengths"
text   = ["default: begin"]
reason = "the length state register only ever holds its 9 named codes, so its default item is unreachable"

[[coverage.exclude]]
module = "table_builder"
text   = ["default: begin"]
reason = "the build phase register only ever holds its 9 named codes, so the default item of its case is unreachable; the two multiplexer defaults that the text also matches are covered"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
