# ==========================================================================
# place.tcl : lane placement with the scan chains stitched
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
open_stage lane pdn

set density 0.65

# --------------------------------------------------------------------------
# First placement and scan chains
# --------------------------------------------------------------------------

# A placement by wire length alone gives the flops their places, and the
# chains are stitched along them.
global_placement -density $density -random_seed 1

set chains {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set lengths [stitch_scan_chains clk_core $chains 300]
puts "scan chains on clk_core: [llength $lengths], longest [tcl::mathfunc::max {*}$lengths]"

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
report_placed lane place
save_stage lane place
write_verilog -remove_cells [list $tech(tap_cell)] $build/lane/place/lane.v
