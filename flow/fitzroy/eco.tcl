# ==========================================================================
# eco.tcl : top repair on the routed database
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source tools/eco_hooks.tcl
source tools/top_hooks.tcl

# --------------------------------------------------------------------------
# Slow and fast corners, extracted
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/fitzroy/route/fitzroy.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $build/lane/views/lane_$library.lib] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc [constraints_file fitzroy func]
set_propagated_clock [all_clocks]
set_wires fitzroy
read_spef $build/fitzroy/route/fitzroy.spef

set masters_before [instance_masters]
set before [eco_figures]

# --------------------------------------------------------------------------
# Repair, routing and extraction in rounds
# --------------------------------------------------------------------------

set rules $tech(platform)/rcx_patterns.rules
repair_on_routes $tech(margin,eco) $tech(hold_margin,eco) [list -ext_model_file $rules -allow_connection_faults]

# --------------------------------------------------------------------------
# Route check and final extraction
# --------------------------------------------------------------------------

file mkdir $build/fitzroy/eco
drt::check_drc -output_file $build/fitzroy/eco/drc.rpt
set markers [count_markers $build/fitzroy/eco/drc.rpt]

# A marker that routing left is cleared by routing its nets again.
if {$markers > 0} {
    lassign [split [dict get $tech(layers,fitzroy) signal] -] bottom top
    puts "eco: $markers router markers, [reroute_marked_nets $build/fitzroy/eco/drc.rpt $bottom $top] nets routed again"
    drt::check_drc -output_file $build/fitzroy/eco/drc.rpt
    set markers [count_markers $build/fitzroy/eco/drc.rpt]
}
set antennas [check_antennas]

extract_with_faults $rules
write_spef $build/fitzroy/eco/fitzroy.spef
read_spef $build/fitzroy/eco/fitzroy.spef

set after [eco_figures]
set changed [write_eco_report $build/fitzroy/eco/eco.rpt $before $after $masters_before [instance_masters] \
    [dict create router_violations $markers antenna_violations $antennas]]
puts "eco: $changed instances changed, $markers router markers, see $build/fitzroy/eco/eco.rpt"

report_placed fitzroy eco
set summary [open $build/fitzroy/eco/summary.rpt a]
puts $summary [format "%-28s %d" instances_changed $changed]
puts $summary [format "%-28s %d" router_violations $markers]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
save_stage fitzroy eco
