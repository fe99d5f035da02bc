# ==========================================================================
# fitzroy_fixes.toml : sign-off of the top, release 1.4
# ==========================================================================

include = ["signoff/fitzroy_recovery.limits.toml", "signoff/fitzroy.bumps.toml", "signoff/fitzroy.common.toml"]
design  = "build/fixes/design.json"

# Release 1.4 is the recovery's top with the reset and input space fixes,
# laid out again with the recovery's settings, outline, pins and bumps, and
# with the recovery's lanes.
[vars]
func_sdc = "constraints/fitzroy_func.sdc"
lane     = "build/recovery/lane"

[files]
synth = "build/fixes/fitzroy/synth/fitzroy.v"
def   = "build/fixes/fitzroy/final/fitzroy.def"
gds   = "build/fixes/fitzroy/final/fitzroy.gds"
