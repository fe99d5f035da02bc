# ==========================================================================
# check.tcl : constraints, macros, supplies and chains of a placed level
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl

set level $::env(LEVEL)
set block_libs {}
if {$level eq "fitzroy"} {
    set block_libs $build/lane/views/lane_SS.lib
}
read_db $build/$level/place/$level.odb
read_libs SS $block_libs

set block [ord::get_db_block]
set failures {}
set report [open $build/$level/place/checks.rpt w]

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

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------

# Both modes are read. Each mode's file is complete on its own, so a name
# that matches nothing shows in either.
set unmatched {}
foreach mode {shift func} {
    with_output_to_variable messages { read_sdc constraints/${level}_$mode.sdc }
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

close $report
if {[llength $failures]} {
    puts "checks failed: $failures"
    exit 1
}
