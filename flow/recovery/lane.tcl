# ==========================================================================
# lane.tcl : lane settings of the hold-repair recovery
# ==========================================================================

# --------------------------------------------------------------------------
# Outline and pins
# --------------------------------------------------------------------------

# Release 1.1's outline and pins, from the released lane's floorplan, so
# that the top's channels and pipeline registers stay where they are.
set lane_outline {138.186 79.920}
if {[info exists ::env(RELEASED_BUILD)] && $::env(RELEASED_BUILD) ne ""} {
    set released_pins $::env(RELEASED_BUILD)/lane/floorplan/lane.def
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The chains are stitched again once the clock tree is built, from each
# flop's clock leaf, ahead of hold repair.
set chain_order clock_leaf

# Leaves that arrive within 3 ps of the latest one left may come in the
# order of distance. On release 1.1's tree that shortened the lane's scan
# hops from 27.9 to 24.5 mm for 78 more hold buffers (make
# recovery-estimate), and the workload's power follows the wire.
set chain_tolerance 3.0
