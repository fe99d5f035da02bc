# ==========================================================================
# estimate.tcl : hold repair of a released tree, chains old and new
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source tools/top_hooks.tcl

set level  $::env(LEVEL)
set chains $::env(CHAIN_ORDER)
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.0}]
set suffix [expr {$tolerance > 0 ? "_tolerance_$tolerance" : ""}]
set margin $tech(hold_margin,grt)
set folder $build/recovery/estimate
file mkdir $folder

# --------------------------------------------------------------------------
# Released tree without its hold buffers
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/$level/cts/$level.odb
set lane_libs {}
foreach {corner library} {slow SS fast FF} {
    if {$level eq "fitzroy"} {
        set lane_libs $build/lane/views/lane_$library.lib
    }
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $lane_libs] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc [constraints_file $level func]
set_propagated_clock [all_clocks]
set_wires $level
if {$level eq "fitzroy"} {
    skip_crosstalk_repair
}

set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend hold_buffers [$inst getName]
    }
}
if {![llength $hold_buffers]} {
    error "no hold buffers in $build/$level/cts/$level.odb"
}
remove_buffers [get_cells $hold_buffers]

# --------------------------------------------------------------------------
# Chains by clock leaf
# --------------------------------------------------------------------------

set domains [dict get {
    lane    {clk_core 0 31}
    fitzroy {clk_cfg 128 129 clk_core 130 167}
} $level]
estimate_parasitics -placement
set hop_length 0.0
set crossings 0
if {$chains eq "clock_leaf"} {
    foreach {clock first last} $domains {
        set pairs {}
        for {set chain $first} {$chain <= $last} {incr chain} {
            lappend pairs [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
        }
        lassign [restitch_by_clock_leaf $clock $pairs 300 $tolerance] lengths length hops
        set hop_length [expr {$hop_length + $length}]
        incr crossings $hops
        puts "$clock: [llength $lengths] chains, longest [tcl::mathfunc::max {*}$lengths]"
    }
    estimate_parasitics -placement
    repair_design
}

# --------------------------------------------------------------------------
# Hold repair to the global-route margin
# --------------------------------------------------------------------------

proc count_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            incr count
        }
    }
    return $count
}

estimate_parasitics -placement

# Hold slack below the margin at each scan input, by the hop that feeds it:
# within one clock leaf, between leaves or from a scan input port. Other
# register inputs are counted by their module.
proc value {table key} {
    if {[dict exists $table $key]} {
        return [dict get $table $key]
    }
    return 0
}

proc pin_of {inst pin} {
    get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin
}

proc hop_source {inst} {
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        set master [[$driver getMaster] getName]
        if {[string match *DF* $master]} {
            if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                return leaf
            }
            return crossing
        }
        set net [[$driver findITerm A] getNet]
    }
    return none
}

set short [dict create]
set worst [dict create]
proc worst_of {class inst pin slack} {
    global worst
    if {$slack eq ""} {
        return
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $inst $pin]
    }
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set hop [hop_source $inst]
        set slack [get_property [pin_of $inst SI] slack_min]
        dict incr short ${hop}_pins
        worst_of scan_$hop $inst SI $slack
        if {$slack ne "" && $slack < $margin} {
            dict incr short ${hop}_short
            dict set short ${hop}_deficit [expr {[value $short ${hop}_deficit] + $margin - $slack}]
        }
        set slack [get_property [pin_of $inst D] slack_min]
    } elseif {[string match *DF* $master]} {
        set slack [get_property [pin_of $inst D] slack_min]
    } else {
        continue
    }
    set module [lindex [split [$inst getName] .] 0]
    if {[string match *_q* $module] && ![string match *.* [$inst getName]]} {
        set module ports
    }
    worst_of d_$module $inst D $slack
    if {$slack ne "" && $slack < $margin} {
        dict incr short d_short
        dict incr short module,$module
    }
}

# Worst hold path of each class at FF, before repair
set paths [open $folder/${level}_${chains}${suffix}_paths.rpt w]
dict for {class entry} $worst {
    lassign $entry slack inst pin
    if {![string match scan_* $class] && ![string match d_ports $class] && $slack > 5} {
        continue
    }
    puts $paths "== $class"
    with_output_to_variable text [list report_checks -path_delay min -to [pin_of $inst $pin] \
        -corner fast -format full_clock_expanded -digits 1]
    puts $paths $text
}
close $paths

set before_slack [worst_slack -min -corner fast]
set before_missed [sta::endpoint_violation_count min]
repair_timing -hold -hold_margin $margin
estimate_parasitics -placement

set report [open $folder/${level}_$chains$suffix.rpt w]
puts $report [format "%-28s %s" level $level]
puts $report [format "%-28s %s" chains $chains]
puts $report [format "%-28s %.1f" tolerance_ps $tolerance]
puts $report [format "%-28s %d" released_hold_buffers [llength $hold_buffers]]
puts $report [format "%-28s %.1f" hold_margin_ps $margin]
puts $report [format "%-28s %.1f" hold_slack_ps_before $before_slack]
puts $report [format "%-28s %d" hold_endpoints_missed $before_missed]
puts $report [format "%-28s %d" trial_hold_buffers [count_hold_buffers]]
puts $report [format "%-28s %.1f" hold_slack_ps_after [worst_slack -min -corner fast]]
puts $report [format "%-28s %d" crossings $crossings]
puts $report [format "%-28s %.0f" restitched_hop_length_um $hop_length]
foreach hop {leaf crossing port none} {
    puts $report [format "%-28s %d" scan_pins_$hop [value $short ${hop}_pins]]
    puts $report [format "%-28s %d" scan_pins_${hop}_short [value $short ${hop}_short]]
    puts $report [format "%-28s %.0f" scan_${hop}_deficit_ps [value $short ${hop}_deficit]]
}
puts $report [format "%-28s %d" d_pins_short [value $short d_short]]
set modules {}
dict for {key value} $short {
    if {[string match module,* $key]} {
        lappend modules [list [string range $key 7 end] $value]
    }
}
foreach entry [lrange [lsort -integer -decreasing -index 1 $modules] 0 7] {
    puts $report [format "  %-26s %d" {*}$entry]
}
close $report
write_db $folder/${level}_$chains$suffix.odb
