# ==========================================================================
# views.tcl : routed top abstract and timing view of one corner
# ==========================================================================

source flow/lib/setup.tcl

# One corner a session, as for the lane, and the constraints without the
# driving cell. Each lane is timed by its own view of the same corner.
set corner $::env(CORNER)
read_db $build/fitzroy/final/fitzroy.odb
read_libs $corner $build/lane/views/lane_$corner.lib
set ::clock_tree_built 1
read_sdc $build/fitzroy/views/fitzroy_views.sdc
set_propagated_clock [all_clocks]
set_wires fitzroy
read_spef $build/fitzroy/final/fitzroy.spef

write_timing_model -library_name fitzroy_$corner -cell_name fitzroy $build/fitzroy/views/fitzroy_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/fitzroy/views/fitzroy.lef
}
