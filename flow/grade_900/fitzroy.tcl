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
if {[info exists ::env(RELEASED_BUILD)] && $::env(RELEASED_BUILD) ne ""} {
    set released_pins $::env(RELEASED_BUILD)/fitzroy/floorplan/fitzroy.def
}

# --------------------------------------------------------------------------
# Nets that switch in test
# --------------------------------------------------------------------------

# In run G4 sign-off found eight clock gate SE pins and buffers at up to
# 358 ps of slew against 320 ps, on the OR of scan_en and test_mode that
# they read, where the flow with both held at 0 saw 144 ps. The routing
# stage repairs these nets on the global routes with both ports free.
set switching_ports {scan_en 0 test_mode 0}

