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
