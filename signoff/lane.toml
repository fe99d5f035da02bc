# ==========================================================================
# lane.toml : sign-off configuration of the lane partition
# ==========================================================================

include = ["signoff/lane.limits.toml", "signoff/lane.common.toml"]
design  = "designs/lane.json"

[files]
synth = "build/lane/synth/lane.v"
def   = "build/lane/final/lane.def"
gds   = "build/lane/final/lane.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]

# --------------------------------------------------------------------------
# Port budgets of the lane
# --------------------------------------------------------------------------

# Every lane port is registered on both sides, and the top takes 750 ps of
# each 1,250 ps path (constraints/lane_func.sdc gives the derivation).
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
