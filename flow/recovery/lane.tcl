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

# --------------------------------------------------------------------------
# Hold margins
# --------------------------------------------------------------------------

# Release 1.1 ended with 9.0 ps of hold slack at FF in the lane, 12.9 ps at
# the top and 10.5 ps in flat timing of the whole block (run V3), against
# the 4 to 6 ps that flat timing takes from a block's own figure. The
# global-route margin of 15 ps therefore pays for more than that, and the
# recovery repairs to 10 ps there and to 6 ps on the extracted routes.
set tech(hold_margin,grt) 10
set tech(hold_margin,eco) 6

# --------------------------------------------------------------------------
# Setup margin of the clock tree stage
# --------------------------------------------------------------------------

# In run K7 the routed slack came out 1.9 ps (lane) and 11.3 ps (top) below
# the post-tree figure, where release 1.1 gained 12 to 34 ps, so the
# recovery's margin is their mean loss, rounded to 5 ps. The stage repairs
# to the global-route margin as before, so the layout does not change.
set tech(margin,cts) 5
