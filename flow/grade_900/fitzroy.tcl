# ==========================================================================
# fitzroy.tcl : top settings of the 900 MHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Release 1.1's pins, from the released top's floorplan, so that the grade
# drops into the chip's floorplan unchanged. The pin placer orders the
# coefficient and south-edge pins by the netlist, and on the grade's it
# moved 654 of the 1,261 (run G3).
set released_pins $::env(RELEASED_BUILD)/fitzroy/floorplan/fitzroy.def
