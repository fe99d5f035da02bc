# ==========================================================================
# report.tcl : figures of a placed level
# ==========================================================================

# Cells, area, utilization and SS slack of a stage, written to summary.rpt
# beside its database, with the worst paths in timing.rpt.
proc report_placed {level stage} {
    global build tech
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set cells 0
    set taps 0
    set registers 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$inst isPhysicalOnly] || [string match TAPCELL* [$master getName]]} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *DF* [$master getName]] || [string match SDF* [$master getName]]} {
                incr registers
            }
        }
    }

    set core 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set core [expr {$core + [$box dx] * [$box dy] / double($dbu * $dbu)}]
    }
    set die [$block getDieArea]
    set corners [[$block getDieAreaPolygon] getPoints]
    set twice 0.0
    foreach corner $corners next [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $corner x1 y1
        lassign $next x2 y2
        set twice [expr {$twice + double($x1) * $y2 - double($x2) * $y1}]
    }
    set die_area [expr {abs($twice) / 2 / double($dbu * $dbu)}]

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    set hold [worst_slack -min]

    file mkdir $build/$level/$stage
    set summary [open $build/$level/$stage/summary.rpt w]
    puts $summary [format "%-28s %s" level $level]
    puts $summary [format "%-28s %s" stage $stage]
    puts $summary [format "%-28s %d" cells $cells]
    puts $summary [format "%-28s %d" registers $registers]
    puts $summary [format "%-28s %d" taps_and_endcaps $taps]
    puts $summary [format "%-28s %.1f" cell_area_um2 $cell_area]
    puts $summary [format "%-28s %.1f" macro_area_um2 $macro_area]
    puts $summary [format "%-28s %.1f x %.1f" die_bbox_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
    puts $summary [format "%-28s %.1f" die_area_um2 $die_area]
    puts $summary [format "%-28s %.1f" row_area_um2 $core]
    puts $summary [format "%-28s %.3f" utilization_outside_macros [expr {$cell_area / ($die_area - $macro_area)}]]
    puts $summary [format "%-28s %.3f" utilization_of_rows [expr {$cell_area / $core}]]
    puts $summary [format "%-28s %.1f" setup_wns_ps_SS [expr {min($wns, 0.0)}]]
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_SS $wns]
    puts $summary [format "%-28s %.1f" setup_tns_ps_SS $tns]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_SS $hold]
    puts $summary [format "%-28s %s" setup_margin_ps $tech(margin,$stage)]
    close $summary

    report_checks -path_delay max -group_path_count 5 -format full_clock -digits 1 > $build/$level/$stage/timing.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $build/$level/$stage/timing.rpt
    report_design_area
}
