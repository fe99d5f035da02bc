# ==========================================================================
# eco_hooks.tcl : laypnr's repair on routed wires for the ECO stage
# ==========================================================================

# --------------------------------------------------------------------------
# Repair on routed wires
# --------------------------------------------------------------------------

# laypnr repairs setup, hold, slew, capacitance and fanout on extracted
# parasitics, routes and extracts what it changed, and takes back a round
# that made things worse. A design that meets every margin is left as it is.
proc repair_on_routes {setup_margin hold_margin extract_args} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args
}
