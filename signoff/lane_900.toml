# ==========================================================================
# lane_900.toml : sign-off configuration of the lane, 900 MHz grade
# ==========================================================================

include = ["signoff/lane_900.limits.toml", "signoff/lane.common.toml"]
design  = "build/grade_900/lane.json"

[files]
synth = "build/grade_900/lane/synth/lane.v"
def   = "build/grade_900/lane/final/lane.def"
gds   = "build/grade_900/lane/final/lane.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_900_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets of the lane
# --------------------------------------------------------------------------

# Every lane port is registered on both sides, and each 1,111 ps path is
# split between the top and the lane by port group (constraints/
# lane_900_func.sdc gives the derivation): the top takes 690 ps, 810 ps on
# rd_rdata and 780 ps on the scan ports.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.69]
output_ns = [0.0, 0.69]

[[timing.port]]
name     = ["rd_rdata*"]
modes    = ["func"]
input_ns = [0.0, 0.81]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.78]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
