# ==========================================================================
# write.tcl : self-contained constraints and supply netlist
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/views.tcl
set_thread_count 3

set level  $::env(LEVEL)
set mode   $::env(MODE)
set folder $build/$level/handoff
file mkdir $folder

# --------------------------------------------------------------------------
# Final database at the slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/$level/final/$level.odb
foreach {corner library} {slow SS fast FF} {
    set block_libs [expr {$level eq "fitzroy" ? [list $build/lane/views/lane_$library.lib] : {}}]
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $block_libs] {
        read_liberty -corner $corner $lib
    }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The port budgets take the register nearest the mean clock arrival as
# their reference pin when the constraints are read. They are read here in
# the order of the final stage, before the extracted parasitics, so that the
# written file names the same registers as the flow's own timing. Read after
# them, the choice moves, and with it the top's setup slack at SS by up to
# 16 ps.
set ::clock_tree_built 1
read_sdc [constraints_file $level $mode]
set_propagated_clock [all_clocks]
set_wires $level

# The writer names the library of the driving cell, which is the slow one,
# and a session at another corner stops on that name. The source names no
# library, so the name is dropped and the cell is found at every corner.
write_sdc $folder/${level}_$mode.sdc.raw
set input  [open $folder/${level}_$mode.sdc.raw]
set output [open $folder/${level}_$mode.sdc w]
while {[gets $input line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $output $line
}
close $input
close $output
file delete $folder/${level}_$mode.sdc.raw

# --------------------------------------------------------------------------
# Figures of the source constraints
# --------------------------------------------------------------------------

read_spef $build/$level/final/$level.spef

set channel [open $folder/${level}_$mode.figures w]
foreach corner {slow fast} {
    puts $channel [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $channel [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $channel [format "%-28s %d" unannotated_drivers [unannotated_drivers]]
puts $channel [format "%-28s %d" unconstrained_endpoints [unconstrained_endpoints]]
dict for {name value} [netlist_counts [ord::get_db_block] [concat $tech(tap_cell) $tech(fill_cells)]] {
    puts $channel [format "%-28s %d" $name $value]
}
close $channel

# --------------------------------------------------------------------------
# Netlist with supplies
# --------------------------------------------------------------------------

if {$mode eq "func"} {
    write_verilog -include_pwr_gnd -remove_cells [concat $tech(tap_cell) $tech(fill_cells)] $folder/${level}_power.v
}
