# ==========================================================================
# fitzroy_900.toml : sign-off configuration of the top, 900 MHz grade
# ==========================================================================

include = ["signoff/fitzroy_900.limits.toml", "signoff/fitzroy.bumps.toml", "signoff/fitzroy.common.toml"]
design  = "build/grade_900/design.json"

# The grade is release 1.1's function, the patched RTL synthesized at
# 1.111 ns, on 1.1's outline, pins and bumps.
[vars]
func_sdc = "constraints/fitzroy_900_func.sdc"
lane     = "build/grade_900/lane"

[files]
synth = "build/grade_900/fitzroy/synth/fitzroy.v"
def   = "build/grade_900/fitzroy/final/fitzroy.def"
gds   = "build/grade_900/fitzroy/final/fitzroy.gds"
