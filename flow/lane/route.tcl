# ==========================================================================
# route.tcl : lane global and detailed routing
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/lane/cts/lane.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs)] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc [constraints_file lane func]
set_propagated_clock [all_clocks]
set_wires lane

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

reserve_routing_tracks lane

file mkdir $build/lane/grt
global_route -congestion_report_file $build/lane/grt/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $tech(margin,grt)
repair_timing -hold -hold_margin $tech(hold_margin,grt)
detailed_placement
global_route -end_incremental -congestion_report_file $build/lane/grt/congestion.rpt
check_placement

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The kit gives no antenna rules and no diode cell, so any repair is by
# layer hopping alone.
repair_antennas -jumper_only
set antennas [check_antennas]

# --------------------------------------------------------------------------
# Global routing results
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_placed lane grt
set summary [open $build/lane/grt/summary.rpt a]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %s" hold_margin_ps $tech(hold_margin,grt)]
puts $summary [format "%-28s %d" overflow 0]
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
save_stage lane grt

# Global routing stops the run itself if it overflows. Detailed
# routing also waits for setup and hold within a few ps of met, since
# repair after it costs another route.
set tolerance 5
if {[worst_slack -max] < -$tolerance || [worst_slack -min] < -$tolerance} {
    error "timing at global routing is not met: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

lassign [split [dict get $tech(layers,lane) signal] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/lane/route/drc.rpt -verbose 1

# The router's patches are lost at extraction, so the database is saved
# first.
save_stage lane route
set antennas [check_antennas]

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $build/lane/route/lane.spef
read_spef $build/lane/route/lane.spef

set channel [open $build/lane/route/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

report_placed lane route
set summary [open $build/lane/route/summary.rpt a]
puts $summary [format "%-28s %d" router_violations $violations]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
