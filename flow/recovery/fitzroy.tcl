# ==========================================================================
# fitzroy.tcl : top settings of the hold-repair recovery
# ==========================================================================

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# Release 1.1's pins, from the released top's floorplan, so that the top's
# abstract stays that of release 1.1.
if {[info exists ::env(RELEASED_BUILD)] && $::env(RELEASED_BUILD) ne ""} {
    set released_pins $::env(RELEASED_BUILD)/fitzroy/floorplan/fitzroy.def
}

# --------------------------------------------------------------------------
# Nets that switch in test
# --------------------------------------------------------------------------

# The scan enable and test mode nets are repaired on the global routes with
# both ports free, as at the 900 MHz grade, where sign-off found the clock
# gates' SE pins over the slew limit without it.
set switching_ports {scan_en 0 test_mode 0}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The top's own chains are stitched again once the trees are built, from
# each flop's clock leaf, ahead of hold repair.
set chain_order clock_leaf
