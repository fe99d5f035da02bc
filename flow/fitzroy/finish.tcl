# ==========================================================================
# finish.tcl : top fill, final database, netlist and parasitics
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source tools/top_hooks.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/fitzroy/eco/fitzroy.odb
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
# Fill
# --------------------------------------------------------------------------

# Decap cells carry M1 shapes that can meet the router's pin access, so the
# rows are filled after routing with plain fillers alone.
filler_placement $tech(fill_cells)
global_connect
check_placement

# --------------------------------------------------------------------------
# Final database, netlist and constraints
# --------------------------------------------------------------------------

save_stage fitzroy final
write_verilog -remove_cells [concat $tech(tap_cell) $tech(fill_cells)] $build/fitzroy/final/fitzroy.v
write_sdc $build/fitzroy/final/fitzroy.sdc

# Rules after fill
drt::check_drc -output_file $build/fitzroy/final/drc.rpt
set channel [open $build/fitzroy/final/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

extract_with_faults $tech(platform)/rcx_patterns.rules
write_spef $build/fitzroy/final/fitzroy.spef
read_spef $build/fitzroy/final/fitzroy.spef

# The fillers count among the cells and into the cell area here.
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $tech(fill_cells)} {
        incr fillers
    }
}
report_placed fitzroy final
set summary [open $build/fitzroy/final/summary.rpt a]
puts $summary [format "%-28s %d" fill_cells $fillers]
puts $summary [format "%-28s %d" router_violations $violations]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
close $summary
report_clock_skew -digits 1 > $build/fitzroy/final/skew.rpt
report_clock_skew -hold -digits 1 >> $build/fitzroy/final/skew.rpt
