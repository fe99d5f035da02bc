# ==========================================================================
# place.tcl : top placement with its own scan chains stitched
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
open_stage fitzroy pdn $build/lane/views/lane_SS.lib

set density 0.60

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

# The top's own flops form 40 chains, 128 and 129 on clk_cfg and 130 to 167
# on clk_core, as the constraints assume. The lanes' chains pass through
# the top to ports of their own.
global_placement -density $density -random_seed 1

foreach {clock first last} {clk_cfg 128 129 clk_core 130 167} {
    set chains {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    }
    set lengths [stitch_scan_chains $clock $chains 300]
    puts "scan chains on $clock: [llength $lengths], longest [tcl::mathfunc::max {*}$lengths]"
}

# --------------------------------------------------------------------------
# Timing-driven placement
# --------------------------------------------------------------------------

# Placement goes on from where the first one left the flops, so the chains
# keep their order by location.
global_placement -density $density -timing_driven -routability_driven -skip_initial_place -random_seed 1

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tech(margin,place)

detailed_placement
improve_placement
check_placement

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_placed fitzroy place
save_stage fitzroy place
write_verilog -remove_cells [list $tech(tap_cell)] $build/fitzroy/place/fitzroy.v
