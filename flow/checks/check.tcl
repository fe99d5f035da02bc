# ==========================================================================
# check.tcl : flow, floorplan and scan checks of a placed level
# ==========================================================================

# The report is opened first, so that a run that cannot read its inputs
# leaves that failure in it rather than the last run's results.
set level   $::env(LEVEL)
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set failures {}
file mkdir $::env(BUILD_DIR)/$level/$stage
set report [open $::env(BUILD_DIR)/$level/$stage/checks.rpt w]

proc result {name faults} {
    global report failures
    if {[llength $faults]} {
        puts $report [format "%-24s FAIL  %d" $name [llength $faults]]
        foreach fault [lrange $faults 0 19] {
            puts $report "    $fault"
        }
        lappend failures $name
    } else {
        puts $report [format "%-24s pass" $name]
    }
}

# A check whose script fails is reported as failed, with the error.
proc check_item {name script} {
    if {[catch {uplevel #0 $script} faults]} {
        set faults [list "could not run: $faults"]
    }
    result $name $faults
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set inputs {}
if {[catch {
    source flow/lib/setup.tcl
    source flow/lib/scan.tcl
    set database $build/$level/$stage/$level.odb
    set block_libs {}
    if {$level eq "fitzroy"} {
        set block_libs $build/lane/views/lane_SS.lib
    }
    foreach file [concat $database $block_libs] {
        if {![file exists $file]} {
            error "$file not found"
        }
    }
    read_db $database
    read_libs SS $block_libs
} message]} {
    lappend inputs $message
}
result inputs $inputs
if {[llength $inputs]} {
    close $report
    puts "checks failed: $failures"
    exit 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The routing layers that the layout scripts applied, as saved with the
# database. They are taken now, because set_wires below replaces them.
set applied_layers [list \
    signal [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] \
    clock  [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]]

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Both modes are read. Each mode's file is complete on its own, so a name
# that matches nothing shows in either.
set unmatched {}
foreach mode {shift func} {
    with_output_to_variable messages { read_sdc [constraints_file $level $mode] }
    foreach line [split $messages \n] {
        if {[regexp {not found} $line]} {
            lappend unmatched "$mode: $line"
        }
    }
}
result unmatched_constraints $unmatched
set_wires $level
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Unconstrained endpoints
# --------------------------------------------------------------------------

# Function mode, read last. Every endpoint is timed, every port has its
# delays and every register its clock.
with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
}
set unconstrained [lsearch -all -inline -not [split [string trim $messages] \n] {}]
result unconstrained $unconstrained

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Every macro and lane is placed and held, turned only by R0 or MY, inside
# the die and clear of every other.
set illegal {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        lappend illegal "$name: placement $status"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name: orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
        set inward_x [expr {$x == [$box xMin] ? $x + 1 : $x - 1}]
        set inward_y [expr {$y == [$box yMin] ? $y + 1 : $y - 1}]
        if {![inside_die $inward_x $inward_y]} {
            lappend illegal "$name: corner ($x, $y) outside the die"
        }
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} {
            continue
        }
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend illegal "$name overlaps [$other getName]"
        }
    }
}
result illegal_macros $illegal

with_output_to_variable messages { catch {check_placement -verbose} }
set misplaced [lsearch -all -inline -regexp [split $messages \n] {ERROR|violation}]
result cell_placement $misplaced

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Every supply pin of every instance is on VDD or VSS, and both grids hold
# together down to the cells.
set open {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL"} {
            lappend open "[$inst getName]/[[$term getMTerm] getName] unconnected"
        } elseif {[$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend open "[$inst getName]/[[$term getMTerm] getName] on [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend open "$net: $message"
    }
}
result unconnected_supplies $open

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Each of the level's own chains runs from its scan input to its scan
# output through at most 300 flops of one clock domain and ends on no reset
# synchronizer's first stage. Together they hold every scan flop.
set own [dict get {lane {0 31} fitzroy {128 167}} $level]
set chained 0
set faults {}
for {set chain [lindex $own 0]} {$chain <= [lindex $own 1]} {incr chain} {
    lassign [trace_chain "scan_out\[$chain\]"] flops start
    incr chained [llength $flops]
    if {$start ne "scan_in\[$chain\]"} {
        lappend faults "chain $chain starts at '$start'"
    }
    if {[llength $flops] > 300} {
        lappend faults "chain $chain holds [llength $flops] flops"
    }
    set domains [lsort -unique [lmap flop $flops { clock_root [$flop findITerm CLK] }]]
    if {[llength $domains] > 1} {
        lappend faults "chain $chain mixes the clocks $domains"
    }
    if {[llength $flops] && [string match *stage1_n* [[lindex $flops end] getName]]} {
        lappend faults "chain $chain ends on [[lindex $flops end] getName]"
    }
}
set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr total
    }
}
if {$chained != $total} {
    lappend faults "$chained of $total scan flops are on the chains"
}
result scan_chains $faults

# --------------------------------------------------------------------------
# Starting utilization
# --------------------------------------------------------------------------

# Cells and macros of the synthesized netlist over the lane's core. The
# flops count as synthesized, because the outline is sized before the scan
# swap. The outline is rounded to whole sites and to 8-row steps of height
# (2.16 um). One such step is 2.7% of a core about 80 um high, so the
# figure may lie up to 1.5 points from the target.
if {$level eq "lane"} {
    check_item start_utilization {
        set target    0.54
        set tolerance 0.015
        set cell_area  0.0
        set macro_area 0.0
        set unknown {}
        set netlist [open $build/lane/synth/lane.v]
        while {[gets $netlist line] >= 0} {
            if {![regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name] || $name eq "module"} {
                continue
            }
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                lappend unknown $name
                continue
            }
            set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
            } else {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        close $netlist
        if {$cell_area == 0.0} {
            error "no cells in $build/lane/synth/lane.v"
        }

        set core [$block getCoreArea]
        set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
        set utilization [expr {($cell_area + $macro_area) / $core_area}]
        puts [format "start utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
            [expr {100 * $utilization}] $cell_area $macro_area $core_area]

        set faults [lmap name [lsort -unique $unknown] { string cat "$name in the netlist has no view" }]
        if {abs($utilization - $target) > $tolerance} {
            lappend faults [format "%.1f%% of the %.1f um2 core, %.1f +- %.1f%% planned" \
                [expr {100 * $utilization}] $core_area [expr {100 * $target}] [expr {100 * $tolerance}]]
        }
        set faults
    }
}

# --------------------------------------------------------------------------
# Channels between lanes
# --------------------------------------------------------------------------

# Two lanes face each other where their boxes overlap in x or in y, and the
# channel is the gap between the facing edges.
if {$level eq "fitzroy"} {
    check_item channels {
        set widest 12.0
        set faults {}
        set lanes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "lane"} {
                lappend lanes $inst
            }
        }
        if {[llength $lanes] != 4} {
            lappend faults "[llength $lanes] lane instances, 4 planned"
        }

        set facing 0
        foreach first $lanes {
            foreach second $lanes {
                if {[string compare [$first getName] [$second getName]] >= 0} {
                    continue
                }
                set one [$first getBBox]
                set two [$second getBBox]
                if {min([$one xMax], [$two xMax]) > max([$one xMin], [$two xMin])} {
                    set gap [expr {max([$one yMin], [$two yMin]) - min([$one yMax], [$two yMax])}]
                } elseif {min([$one yMax], [$two yMax]) > max([$one yMin], [$two yMin])} {
                    set gap [expr {max([$one xMin], [$two xMin]) - min([$one xMax], [$two xMax])}]
                } else {
                    continue
                }
                incr facing
                set width [expr {$gap / double($dbu)}]
                puts [format "channel %s to %s %.3f um" [$first getName] [$second getName] $width]
                if {$width > $widest} {
                    lappend faults [format "%s to %s: %.3f um, %.1f um at most" \
                        [$first getName] [$second getName] $width $widest]
                }
            }
        }
        if {$facing == 0} {
            lappend faults "no two lanes face each other"
        }
        set faults
    }
}

# --------------------------------------------------------------------------
# Macro keep-outs
# --------------------------------------------------------------------------

# The floorplan keeps cells out of a ring round every macro by cutting the
# rows there (the halo given to tapcell), not by instance halos. Each ring
# must be free of rows, unless the macro has a halo of its own as wide, and
# free of cells.
check_item keepouts {
    set script [open flow/$level/floorplan.tcl]
    set text [read $script]
    close $script
    if {![regexp {tapcell.*-halo_width_x\s+([\d.]+)} $text -> halo_x] ||
        ![regexp {tapcell.*-halo_width_y\s+([\d.]+)} $text -> halo_y]} {
        error "no macro halo for tapcell in flow/$level/floorplan.tcl"
    }
    set reach_x [expr {round($halo_x * $dbu)}]
    set reach_y [expr {round($halo_y * $dbu)}]
    puts "keep-out $halo_x x $halo_y um round every macro"

    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set faults {}
    set rings {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set ring [list [$inst getName] \
            [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
        lappend rings $ring
        lassign $ring name left bottom right top

        set halo [$inst getHalo]
        if {$halo ne "NULL" && min([$halo xMin], [$halo xMax]) >= $reach_x && min([$halo yMin], [$halo yMax]) >= $reach_y} {
            continue
        }
        foreach row $rows {
            lassign $row row_name x1 y1 x2 y2
            if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
                lappend faults "$name: row $row_name inside its keep-out"
                break
            }
        }
    }
    if {[llength $rings] == 0} {
        error "no macros in the database"
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        foreach ring $rings {
            lassign $ring name left bottom right top
            if {$x1 < $right && $left < $x2 && $y1 < $top && $bottom < $y2} {
                lappend faults "[$inst getName] inside the keep-out of $name"
            }
        }
    }
    set faults
}

# --------------------------------------------------------------------------
# Pin edges
# --------------------------------------------------------------------------

# The planned edge of a port, with the stretch of it that the port must
# keep to: the hub's share of the die edge, or the part of a notch edge
# near the inner corner. Lane chains 0 to 63 belong to lanes 0 and 1, 64
# to 127 to lanes 2 and 3, and 128 on to the top's own logic.
proc planned_edge {level port} {
    if {$level eq "lane"} {
        if {[string match scan_in* $port] || [string match scan_out* $port]} {
            return {west {}}
        }
        return {east {}}
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $port -> direction chain]} {
        if {$chain < 64} {
            return {west {}}
        } elseif {$chain < 128} {
            return {east {}}
        }
        return {south hub}
    }
    switch -glob -- $port {
        coef_*     { return {west hub} }
        bits_in_*  { return {notch_south corner} }
        bits_out_* { return {notch_west corner} }
        cfg_* - irq - clk_* - rst_* - scan_en - test_mode { return {south hub} }
    }
    return {{} {}}
}

# The outline edge that a pin shape lies on, or an empty string. A pin may
# end up to setback short of its edge, as the notch's pins do, which keep
# the router's end-of-line spacing from the notch.
proc pin_edge {edges box {setback 0}} {
    foreach edge $edges {
        lassign $edge name x1 y1 x2 y2
        if {$y1 == $y2} {
            if {[$box yMin] - $setback <= $y1 && $y1 <= [$box yMax] + $setback && $x1 <= [$box xMin] && [$box xMax] <= $x2} {
                return $name
            }
        } elseif {[$box xMin] - $setback <= $x1 && $x1 <= [$box xMax] + $setback && $y1 <= [$box yMin] && [$box yMax] <= $y2} {
            return $name
        }
    }
    return ""
}

# Edges on the bounding box are named by its sides. The inner edges of an
# L are named as sides of the notch, so the edge that faces north into a
# north-east notch is notch_south. Near the inner corner is taken as within
# 40 um of it, about a quarter of either notch edge, which holds each
# compressed stream's pins at the floorplan's pitch of four tracks.
check_item pin_edges {
    set near [expr {40.0 * $dbu}]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[lindex $points 0] eq [lindex $points end]} {
        set points [lrange $points 0 end-1]
    }
    set edges {}
    set corner {}
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x1 y1
        lassign $next x2 y2
        if {$y1 == $y2} {
            if {$y1 == [$die yMin]} {
                set name south
            } elseif {$y1 == [$die yMax]} {
                set name north
            } else {
                set name [expr {[inside_die [expr {($x1 + $x2) / 2}] [expr {$y1 + 1}]] ? "notch_north" : "notch_south"}]
            }
        } elseif {$x1 == [$die xMin]} {
            set name west
        } elseif {$x1 == [$die xMax]} {
            set name east
        } else {
            set name [expr {[inside_die [expr {$x1 + 1}] [expr {($y1 + $y2) / 2}]] ? "notch_east" : "notch_west"}]
        }
        lappend edges [list $name [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
        if {$x1 > [$die xMin] && $x1 < [$die xMax] && $y1 > [$die yMin] && $y1 < [$die yMax]} {
            set corner [list $x1 $y1]
        }
    }
    if {$level eq "fitzroy" && $corner eq ""} {
        error "the outline has no inner corner"
    }

    set faults {}
    set placed {}
    set farthest 0.0
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [planned_edge $level $name] planned stretch
        if {$planned eq ""} {
            lappend faults "$name: no edge planned"
            continue
        }
        dict incr placed $planned
        if {[llength [$port getBPins]] == 0} {
            lappend faults "$name: no pin"
        }
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set edge [pin_edge $edges $box [expr {$stretch eq "corner" ? round(0.096 * $dbu) : 0}]]
            if {$edge ne $planned} {
                lappend faults [format "%s: at (%.3f, %.3f) on %s, planned on %s" $name \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                    [expr {$edge eq "" ? "no edge" : $edge}] $planned]
            } elseif {$stretch eq "hub" && (($edge eq "west" && $y > [lindex $corner 1]) || ($edge eq "south" && $x > [lindex $corner 0]))} {
                lappend faults [format "%s: at (%.3f, %.3f), beside a lane rather than the hub" $name \
                    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            } elseif {$stretch eq "corner"} {
                set distance [expr {(abs($x - [lindex $corner 0]) + abs($y - [lindex $corner 1])) / double($dbu)}]
                set farthest [expr {max($farthest, $distance)}]
                if {$distance > $near / $dbu} {
                    lappend faults [format "%s: %.1f um from the inner corner, %.0f um at most" $name $distance [expr {$near / $dbu}]]
                }
            }
        }
    }
    set groups [dict get {lane {west east} fitzroy {west east south notch_south notch_west}} $level]
    foreach edge $groups {
        if {![dict exists $placed $edge]} {
            lappend faults "no port planned on $edge"
        }
    }
    puts "pins by planned edge: $placed"
    if {$corner ne ""} {
        puts [format "notch pins reach %.1f um from the inner corner" $farthest]
    }
    set faults
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

# Signals and clocks stay on M1 to M6 in the lane and M1 to M7 at the top,
# and M8 and M9 carry supplies alone. Held to that are the technology
# set-up, the router's layers saved with the database by the layout scripts,
# the pins, the power grid and, at the top, the lane's abstract.
check_item routing_layers {
    set signal_limits {lane 6 fitzroy 7}
    set supply_limits {lane 6 fitzroy 9}
    set highest        [dict get $signal_limits $level]
    set supply_highest [dict get $supply_limits $level]
    set technology [$db getTech]
    set faults {}

    foreach use {signal clock} {
        set range [dict get $tech(layers,$level) $use]
        if {![regexp {^M(\d+)-M(\d+)$} $range -> low high]} {
            error "$use layers '$range' in the technology set-up"
        }
        if {$high > $highest} {
            lappend faults "$use layers $range in the technology set-up"
        }
    }
    if {[[$technology findLayer $tech(wire_clock_layer)] getRoutingLevel] > $highest} {
        lappend faults "clock wires estimated on $tech(wire_clock_layer)"
    }

    foreach {use range} $applied_layers {
        lassign $range low high
        if {$low < 1 || $high < $low} {
            lappend faults "no $use routing layers saved with the database"
        } elseif {$high > $highest} {
            lappend faults "$use routing up to [[$technology findRoutingLayer $high] getName] saved with the database"
        }
    }

    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getRoutingLevel] > $highest} {
                    lappend faults "[$port getName]: pin on [$layer getName]"
                }
            }
        }
    }

    set grid {}
    set misplaced {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia]} {
                    continue
                }
                set layer [$shape getTechLayer]
                set height [$layer getRoutingLevel]
                dict set grid [$layer getName] $height
                if {$height > $supply_highest || (!$supply && $height > $highest)} {
                    dict set misplaced "[$net getName]: wires on [$layer getName]" 1
                }
            }
        }
    }
    if {[dict size $grid] == 0} {
        lappend faults "no power grid in the database"
    }
    lappend faults {*}[dict keys $misplaced]
    puts "power grid layers: [lsort -dictionary [dict keys $grid]]"

    if {$level eq "fitzroy"} {
        set master [$db findMaster lane]
        if {$master eq "NULL"} {
            error "no lane abstract in the database"
        }
        set shapes [$master getObstructions]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                lappend shapes {*}[$pin getGeometry]
            }
        }
        set above {}
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [dict get $signal_limits lane]} {
                dict set above [$layer getName] 1
            }
        }
        foreach name [dict keys $above] {
            lappend faults "the lane abstract has shapes on $name"
        }
    }
    set faults
}

# --------------------------------------------------------------------------
# SLVT share
# --------------------------------------------------------------------------

check_item slvt_share {
    set most 0.32
    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # Fill takes the flavour of its neighbours and counts as no cell.
        if {[$master isBlock] || [$inst isPhysicalOnly] || [string match TAPCELL* [$master getName]]
            || [string match FILLER* [$master getName]]} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {$cells == 0} {
        error "no standard cells in the database"
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "SLVT share %.1f%% (%d of %d cells)" [expr {100 * $share}] $slvt $cells]
    set faults {}
    if {$share > $most} {
        lappend faults [format "%.1f%% of %d cells are SLVT, %.0f%% at most" [expr {100 * $share}] $cells [expr {100 * $most}]]
    }
    set faults
}

close $report
if {[llength $failures]} {
    puts "checks failed: $failures"
    exit 1
}
