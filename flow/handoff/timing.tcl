# ==========================================================================
# timing.tcl : timing of a level from its hand-off views
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/views.tcl
set_thread_count 3

set level     $::env(LEVEL)
set mode      $::env(MODE)
set corner    $::env(CORNER)
set tolerance $::env(TOLERANCE)
set views     $build/handoff
set side      [dict get {SS slow FF fast} $corner]

# --------------------------------------------------------------------------
# Handed-off files and the kit's libraries
# --------------------------------------------------------------------------

# No LEF is read, so the netlist is linked from Liberty alone, as in a chip's
# timing run. The lanes are timed by their own views of the same corner.
set block_libs [expr {$level eq "fitzroy" ? [list $views/lane/lane_$corner.lib] : {}}]
read_libs $corner $block_libs
read_verilog $views/$level/$level.v
link_design $level
read_sdc $views/$level/${level}_$mode.sdc
read_spef $views/$level/$level.spef

set measured [dict create \
    setup_worst_slack_ps_$side [worst_slack -max] \
    hold_worst_slack_ps_$side  [worst_slack -min] \
    unannotated_drivers        [unannotated_drivers] \
    unconstrained_endpoints    [unconstrained_endpoints]]

# --------------------------------------------------------------------------
# Against the source constraints and the flow
# --------------------------------------------------------------------------

# The writer of the constraints timed the final database with the source
# files. The flow's summary holds function mode only.
set references [list "source constraints" [read_figures $build/$level/handoff/${level}_$mode.figures]]
if {$mode eq "func"} {
    lappend references "flow summary" [read_figures $build/$level/final/summary.rpt]
}

file mkdir $build/readback
begin_section $build/readback/timing_${level}_${mode}_$corner.rpt "Timing of $level, $mode mode, $corner"
item netlist [file tail $views/$level/$level.v]
item parasitics [file tail $views/$level/$level.spef]
item constraints [file tail $views/$level/${level}_$mode.sdc]
if {[llength $block_libs]} {
    item "lane timing model" [file tail [lindex $block_libs 0]]
}

foreach check {setup hold} {
    set name ${check}_worst_slack_ps_$side
    set value [dict get $measured $name]
    item "$check worst slack (ps)" [format %.1f $value]
    foreach {label figures} $references {
        set expected [dict get $figures $name]
        set difference [expr {round(($value - $expected) * 10) / 10.0}]
        item "    $label" [format "%.1f, difference %+.1f" $expected $difference]
        require [expr {abs($difference) <= $tolerance}] \
            [format "%s slack %.1f ps against %.1f ps of the %s" $check $value $expected $label]
    }
}

set written [lindex $references 1]
foreach name {unannotated_drivers unconstrained_endpoints} {
    set value [dict get $measured $name]
    set expected [dict get $written $name]
    item [string map {_ " "} $name] "$value (source constraints $expected)"
    require [expr {$value == $expected}] "$value [string map {_ " "} $name] against $expected with the source constraints"
}

end_section
