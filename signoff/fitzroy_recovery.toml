# ==========================================================================
# fitzroy_recovery.toml : sign-off of the top, hold-repair recovery
# ==========================================================================

include = ["signoff/fitzroy_recovery.limits.toml", "signoff/fitzroy.bumps.toml", "signoff/fitzroy.common.toml"]
design  = "build/recovery/design.json"

# The recovery is release 1.1's function, the patched RTL synthesized at
# 800 MHz, on 1.1's outline, pins and bumps, with the recovery's lanes.
[vars]
func_sdc = "constraints/fitzroy_func.sdc"
lane     = "build/recovery/lane"

[files]
synth = "build/recovery/fitzroy/synth/fitzroy.v"
def   = "build/recovery/fitzroy/final/fitzroy.def"
gds   = "build/recovery/fitzroy/final/fitzroy.gds"

# --------------------------------------------------------------------------
# Targets of the recovery
# --------------------------------------------------------------------------

# Release 1.1's top has 64,898 placed cells, 7,677 of them hold buffers,
# and draws 151.782 mW of the workload at TT with its lanes, 1.3042 mW of
# it leakage. The recovery must stay below both powers, and its cells may be
# at most those of 1.1 less the hold buffers that the plan's estimate
# removes (doc/plan.rst, section 11).
[[goal]]
figure = "power_mw"
max    = 151.78

[[goal]]
figure = "leakage_power_mw"
max    = 1.304

[[goal]]
figure = "placed_cells"
max    = 63499
