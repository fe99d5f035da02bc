# ==========================================================================
# route.tcl : top global and detailed routing
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source tools/top_hooks.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/fitzroy/cts/fitzroy.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $build/lane/views/lane_$library.lib] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc [constraints_file fitzroy func]
set_propagated_clock [all_clocks]
set_wires fitzroy

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

reserve_routing_tracks fitzroy

file mkdir $build/fitzroy/grt
file delete $build/fitzroy/grt/congestion.rpt
global_route -congestion_report_file $build/fitzroy/grt/congestion.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# A grade's settings may name ports, with their function-mode values, that
# case analysis holds constant but that switch in test, such as the scan
# enable that the clock gates' SE pins read. Sign-off judges slew and load
# on their nets without the constants, so those nets are repaired once
# more on the global routes with the ports free, with a margin for the
# detailed routes.
if {[info exists switching_ports]} {
    foreach {port value} $switching_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin 15 -cap_margin 15
    foreach {port value} $switching_ports {
        set_case_analysis $value [get_ports $port]
    }
}

repair_timing -setup -setup_margin $tech(margin,grt)
repair_timing -hold -hold_margin $tech(hold_margin,grt)
detailed_placement
global_route -end_incremental -congestion_report_file $build/fitzroy/grt/congestion.rpt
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

# Global routing stops the run itself where wires outnumber tracks. Edges
# that only eat into the spare tracks above are listed in the report.
set crowded 0
if {[file exists $build/fitzroy/grt/congestion.rpt]} {
    set channel [open $build/fitzroy/grt/congestion.rpt]
    set crowded [regexp -all -line {^violation type} [read $channel]]
    close $channel
}

estimate_parasitics -global_routing
report_placed fitzroy grt
set summary [open $build/fitzroy/grt/summary.rpt a]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %s" hold_margin_ps $tech(hold_margin,grt)]
puts $summary [format "%-28s %d" gcell_edges_over_reserve $crowded]
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
save_stage fitzroy grt

# Detailed routing waits for setup and hold within a few ps of met, since
# repair after it costs another route.
set tolerance 5
if {[worst_slack -max] < -$tolerance || [worst_slack -min] < -$tolerance} {
    error "timing at global routing is not met: setup [worst_slack -max] ps, hold [worst_slack -min] ps"
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------

lassign [split [dict get $tech(layers,fitzroy) signal] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build/fitzroy/route/drc.rpt -verbose 1

# The router's patches are lost at extraction, so the database is saved
# first.
save_stage fitzroy route
set antennas [check_antennas]

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_with_faults $tech(platform)/rcx_patterns.rules
write_spef $build/fitzroy/route/fitzroy.spef
read_spef $build/fitzroy/route/fitzroy.spef

set channel [open $build/fitzroy/route/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

report_placed fitzroy route
set summary [open $build/fitzroy/route/summary.rpt a]
puts $summary [format "%-28s %d" router_violations $violations]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
