# ==========================================================================
# eco.tcl : snapshots and report of the ECO stage
# ==========================================================================

# Master of every instance, by name
proc instance_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Slack at both corners and the limits that the ECO repairs
proc eco_figures {} {
    dict create \
        setup_worst_slack_ps_slow [worst_slack -max -corner slow] \
        setup_tns_ps_slow         [total_negative_slack -max -corner slow] \
        hold_worst_slack_ps_fast  [worst_slack -min -corner fast] \
        hold_worst_slack_ps_slow  [worst_slack -min -corner slow] \
        setup_endpoints_missed    [sta::endpoint_violation_count max] \
        hold_endpoints_missed     [sta::endpoint_violation_count min] \
        slew_violations           [sta::max_slew_violation_count] \
        capacitance_violations    [sta::max_capacitance_violation_count] \
        fanout_violations         [sta::max_fanout_violation_count]
}

# Router markers in a DRC report
proc count_markers {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    return $count
}

# Nets that a router marker in a DRC report names. Their wires are removed
# and routed again from new guides, round a blockage over each marker's box
# on its layer and the layers next to it, so that the router does not draw
# the same shape again. The blockages go once routing is done, and the
# report is written anew. Every other wire stays as it is.
proc reroute_marked_nets {report bottom top} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set bloat 0.05

    set nets {}
    foreach name [lsort -unique [regexp -all -inline -line {net:\S+} $text]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    if {[llength $nets] == 0} {
        return 0
    }

    set blockages {}
    foreach {match x1 y1 x2 y2 name} [regexp -all -inline -line \
        {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            continue
        }
        set level [$layer getNumber]
        foreach near [$tech getLayers] {
            if {abs([$near getNumber] - $level) > 1 || [$near getType] ni {ROUTING CUT}} {
                continue
            }
            lappend blockages [odb::dbObstruction_create $block $near \
                [expr {round(($x1 - $bloat) * $dbu)}] [expr {round(($y1 - $bloat) * $dbu)}] \
                [expr {round(($x2 + $bloat) * $dbu)}] [expr {round(($y2 + $bloat) * $dbu)}]]
        }
    }

    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $report -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    return [llength $nets]
}

# The report lists the figures before and after, then every instance that
# the repair added, resized or removed.
proc write_eco_report {file before after masters_before masters_after extra} {
    set added   {}
    set resized {}
    set removed {}
    dict for {name master} $masters_after {
        if {![dict exists $masters_before $name]} {
            lappend added "$name $master"
        } elseif {[dict get $masters_before $name] ne $master} {
            lappend resized "$name [dict get $masters_before $name] -> $master"
        }
    }
    dict for {name master} $masters_before {
        if {![dict exists $masters_after $name]} {
            lappend removed "$name $master"
        }
    }

    set channel [open $file w]
    puts $channel [format "%-28s %12s %12s" figure before after]
    dict for {name value} $before {
        puts $channel [format "%-28s %12s %12s" $name [format %.1f $value] [format %.1f [dict get $after $name]]]
    }
    dict for {name value} $extra {
        puts $channel [format "%-28s %12s %12s" $name - $value]
    }
    puts $channel [format "%-28s %12d" instances_added [llength $added]]
    puts $channel [format "%-28s %12d" instances_resized [llength $resized]]
    puts $channel [format "%-28s %12d" instances_removed [llength $removed]]
    foreach {title lines} [list added $added resized $resized removed $removed] {
        foreach line $lines {
            puts $channel "$title $line"
        }
    }
    close $channel
    return [expr {[llength $added] + [llength $resized] + [llength $removed]}]
}
