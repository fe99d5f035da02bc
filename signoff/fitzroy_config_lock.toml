# ==========================================================================
# fitzroy_config_lock.toml : sign-off of release 1.1, the job register ECO
# ==========================================================================

include = ["signoff/fitzroy.limits.toml", "signoff/fitzroy.bumps.toml", "signoff/fitzroy.common.toml"]
design  = "build/config_lock/design.json"

[vars]
func_sdc = "constraints/fitzroy_func.sdc"
lane     = "build/lane"

# The netlist to prove against is the patched RTL synthesized anew, and the
# layout is the released top's final database after the ECO stage.
[files]
synth = "build/config_lock/fitzroy/synth/fitzroy.v"
def   = "build/config_lock/fitzroy/final/fitzroy.def"
gds   = "build/config_lock/fitzroy/final/fitzroy.gds"

# --------------------------------------------------------------------------
# Frozen release 1.0
# --------------------------------------------------------------------------

# Only the cells of the replaced cones may go, and only new cells may be
# placed. The cells listed under except are those cones' old cells in the
# released database, as the cone comparison lists them before the ECO
# runs (cones.rpt, lines 'removed').
[frozen]
start  = "build/fitzroy/final/fitzroy.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_047342_", "_047351_", "_047352_", "_047362_", "_047363_", "_047389_", "_048923_",
          "_048925_", "_048926_", "_048929_", "_048930_", "_048931_", "_048932_", "_048933_",
          "_048934_", "_048935_", "_048936_", "_048937_", "_048938_", "_048939_", "_048940_",
          "_048941_", "_048942_", "_048943_", "_048944_", "_048945_", "_048946_", "_048947_",
          "_048948_", "_048949_", "_048950_", "_048951_", "_048952_", "_048953_", "_048954_",
          "_048955_", "_048956_", "_048957_", "_048958_", "_048959_", "_048960_", "_048961_",
          "_049049_", "_049050_", "_049051_", "_049052_", "_049053_", "_049054_", "_049055_",
          "_049056_", "_049057_", "_049058_", "_049059_", "_049060_", "_049061_", "_049062_",
          "_049063_", "_049064_", "_049065_", "_049066_", "_049067_", "_049068_", "_049069_",
          "_049070_", "_049071_", "_049072_", "_049073_", "_049074_", "_049075_", "_049076_",
          "_049077_", "_049125_", "_049126_", "_049127_", "_049128_", "_049129_", "_049130_",
          "_049131_", "_049132_", "_049133_", "_074625_", "_074626_", "hold39494", "hold46660",
          "rebuffer15464", "rebuffer15466", "rebuffer16803", "rebuffer16804", "rebuffer17454",
          "rebuffer1840"]
reason = "the ECO removes the old cells of the 66 changed register cones"

# --------------------------------------------------------------------------
# Targets of the ECO
# --------------------------------------------------------------------------

# Set from the cone comparison of the synthesized netlists: 66 register
# inputs change, 96 new cells carry them, 90 cells of the released database
# fall out, and 448 nets are new, gone or gain or lose a pin. A quarter more
# cells and nets is allowed for the buffers that repair on the routed wires
# adds and for the neighbours that the detailed router moves. No unchanged
# cell may move.
[[goal]]
figure = "cells_added"
max    = 120

[[goal]]
figure = "cells_removed"
max    = 90

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 560
