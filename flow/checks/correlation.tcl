# ==========================================================================
# correlation.tcl : wire delays of a level from routes or extraction
# ==========================================================================

source flow/lib/setup.tcl
set_thread_count 4

set level      $::env(LEVEL)
set parasitics $::env(PARASITICS)
set stage      [dict get {global grt extracted final} $parasitics]

set block_libs {}
if {$level eq "fitzroy"} {
    set block_libs $build/lane/views/lane_SS.lib
}
set inputs [concat $build/$level/$stage/$level.odb $block_libs [constraints_file $level func]]
if {$parasitics eq "extracted"} {
    lappend inputs $build/$level/final/$level.spef
}
foreach file $inputs {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

# --------------------------------------------------------------------------
# Design at SS, timed as the flow times it
# --------------------------------------------------------------------------

read_db $build/$level/$stage/$level.odb
read_libs SS $block_libs
set ::clock_tree_built 1
read_sdc [constraints_file $level func]
set_propagated_clock [all_clocks]
set_wires $level

if {$parasitics eq "global"} {
    estimate_parasitics -global_routing
} else {
    read_spef $build/$level/final/$level.spef
}

# --------------------------------------------------------------------------
# Wire delay of every driver to sink arc
# --------------------------------------------------------------------------

# One line for each arc: net, routed length in um (0 without wires), driver,
# sink and the larger of the rise and fall late delays in ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/correlation
set table $build/correlation/${level}_$parasitics.tsv
set channel [open $table.tmp w]
set arcs 0
foreach driver [concat [all_inputs] [get_pins -hierarchical * -filter "direction == output"]] {
    set edges [get_timing_edges -from $driver]
    if {![llength $edges]} {
        continue
    }
    # Outputs that drive nothing, such as unused carry outputs, have no net.
    set net [get_nets -of_objects $driver]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    set length 0.0
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / double($dbu)}]
    }
    foreach edge $edges {
        if {![string match "* wire" [get_property $edge full_name]]} {
            continue
        }
        set delay [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
        puts $channel [format "%s\t%.3f\t%s\t%s\t%.4f" [get_full_name $net] $length \
            [get_full_name $driver] [get_full_name [get_property $edge to_pin]] $delay]
        incr arcs
    }
}
close $channel
file rename -force $table.tmp $table
puts "wrote $arcs arcs to $table"
