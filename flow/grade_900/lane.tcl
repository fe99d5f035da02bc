# ==========================================================================
# lane.tcl : lane settings of the 900 MHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Release 1.1's outline. The grade's netlist has 0.2% more cell area, which
# would add four sites to the width at 54%.
set lane_outline {138.186 79.920}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Release 1.1's pins, from the released lane's floorplan. The pin placer
# orders them by the netlist, and on the grade's it moved 619 of the 688
# (run G3), which would move the top's channels and pipeline registers.
if {[info exists ::env(RELEASED_BUILD)] && $::env(RELEASED_BUILD) ne ""} {
    set released_pins $::env(RELEASED_BUILD)/lane/floorplan/lane.def
}
