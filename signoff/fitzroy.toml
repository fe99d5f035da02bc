# ==========================================================================
# fitzroy.toml : sign-off configuration of the top level
# ==========================================================================

include = ["signoff/fitzroy.limits.toml", "signoff/fitzroy.bumps.toml", "signoff/fitzroy.common.toml"]
design  = "design.json"

[vars]
func_sdc = "constraints/fitzroy_func.sdc"
lane     = "build/lane"

[files]
synth = "build/fitzroy/synth/fitzroy.v"
def   = "build/fitzroy/final/fitzroy.def"
gds   = "build/fitzroy/final/fitzroy.gds"
