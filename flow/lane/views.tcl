# ==========================================================================
# views.tcl : routed lane abstract and timing view of one corner
# ==========================================================================

source flow/lib/setup.tcl

# One corner a session, since with several loaded every view takes the slow
# corner's clock to output, which hides hold at the top. The constraints
# come without the driving cell, which would else count into every arc.
set corner $::env(CORNER)
read_db $build/lane/final/lane.odb
read_libs $corner
set ::clock_tree_built 1
read_sdc $build/lane/views/lane_views.sdc
set_propagated_clock [all_clocks]
set_wires lane
read_spef $build/lane/final/lane.spef

write_timing_model -library_name lane_$corner -cell_name lane $build/lane/views/lane_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/lane/views/lane.lef
}
