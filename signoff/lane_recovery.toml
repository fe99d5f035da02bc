# ==========================================================================
# lane_recovery.toml : sign-off of the lane, hold-repair recovery
# ==========================================================================

include = ["signoff/lane_recovery.limits.toml", "signoff/lane.common.toml"]
design  = "build/recovery/lane.json"

[files]
synth = "build/recovery/lane/synth/lane.v"
def   = "build/recovery/lane/final/lane.def"
gds   = "build/recovery/lane/final/lane.gds"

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

# As released: the top takes 750 ps of each 1,250 ps path.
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

# --------------------------------------------------------------------------
# Targets of the recovery
# --------------------------------------------------------------------------

# Release 1.1's lane has 31,755 placed cells, 5,607 of them hold buffers,
# and draws 22.8790 mW of the workload at TT, 0.78163 mW of it leakage. The
# recovery must stay below both powers, and its cells may be at most those
# of 1.1 less the hold buffers that the plan's estimate removes (doc/
# plan.rst, section 11).
[[goal]]
figure = "power_mw"
max    = 22.879

[[goal]]
figure = "leakage_power_mw"
max    = 0.7816

[[goal]]
figure = "placed_cells"
max    = 28907
