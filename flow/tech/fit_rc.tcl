# ==========================================================================
# fit_rc.tcl : unit-value probes of a level's wire estimates
# ==========================================================================

source flow/lib/setup.tcl

set level  $::env(LEVEL)
set folder $build/rcfit/probes/$level

set block_libs {}
if {$level eq "fitzroy"} {
    set block_libs $build/lane/views/lane_SS.lib
}
foreach file [concat $build/$level/grt/$level.odb $block_libs [constraints_file $level func]] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# --------------------------------------------------------------------------
# Global routes at SS
# --------------------------------------------------------------------------

read_db $build/$level/grt/$level.odb
read_libs SS $block_libs
set ::clock_tree_built 1
read_sdc [constraints_file $level func]
set_propagated_clock [all_clocks]
set_wires $level

# --------------------------------------------------------------------------
# Probes
# --------------------------------------------------------------------------

# Each probe gives one layer or via 1 kohm and 1 fF per um, or 1 kohm per
# cut, and everything else nothing. A net's totals in the probe's SPEF are
# then its length on that layer, or its count of those cuts, as the
# estimate sees them.
proc clear_wires {} {
    global tech
    foreach layer [dict keys $tech(layer_rc)] {
        set_layer_rc -layer $layer -resistance 0 -capacitance 0
    }
    foreach via [dict keys $tech(via_rc)] {
        set_layer_rc -via $via -resistance 0
    }
    set_wire_rc -signal -resistance 0 -capacitance 0
    set_wire_rc -clock -resistance 0 -capacitance 0
}

lassign [split [dict get $tech(layers,$level) signal] -] bottom top
set top [string range $top 1 end]
file delete -force $folder
file mkdir $folder

for {set index [string range $bottom 1 end]} {$index <= $top} {incr index} {
    clear_wires
    set_layer_rc -layer M$index -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $folder/M$index.spef
}

# From the pins on M1 to the top signal layer
for {set index 1} {$index < $top} {incr index} {
    clear_wires
    set_layer_rc -via V$index -resistance 1
    estimate_parasitics -global_routing -spef_file $folder/V$index.spef
}

# Nets that placement prices as clock wires come out empty here, and are
# left out of the placement wire's fit.
clear_wires
set_wire_rc -signal -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $folder/placement.spef

set channel [open $folder/probes.txt w]
puts $channel [lsort [glob -tails -directory $folder *.spef]]
close $channel
