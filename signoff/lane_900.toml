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

# Every lane port is registered on both sides, and the top takes 611 ps of
# each 1,111 ps path (constraints/lane_900_func.sdc gives the derivation).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.611]
output_ns = [0.0, 0.611]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
