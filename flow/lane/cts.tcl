# ==========================================================================
# cts.tcl : lane clock tree and repair at both corners
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source tools/layout_hooks.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/lane/place/lane.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs)] {
        read_liberty -corner $corner $lib
    }
}
read_sdc [constraints_file lane func]
set_wires lane

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]

# --------------------------------------------------------------------------
# Input buffers
# --------------------------------------------------------------------------

# Every input that switches must meet a buffer, an inverter, a register or
# a macro at its pin. The few that run straight into a logic gate get a
# buffer here.
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq $clock_net || $net eq "NULL"} {
        continue
    }
    set logic 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {![$master isBlock] && ![regexp {^BUF|^INV|DF} [$master getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name input_buffer -net_name input_net
    }
}

# --------------------------------------------------------------------------
# Macro clock pins off the net
# --------------------------------------------------------------------------

# The tree builder would give the SRAMs a branch of their own, clocked well
# ahead of the flops, and hold repair would pay for the gap. Their clock
# pins leave the net here and join the register tree once it is built.
set macro_pins {}
foreach term [$clock_net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} {
        lappend macro_pins $term
    }
}
foreach term $macro_pins {
    $term disconnect
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# Registers on port paths must lie within 30 ps of their mean arrival, and
# the skew bound is that figure. The slew aim at SS keeps the clock pins
# under 60 ps at TT. The tree is built of buffers alone, so its leaves keep
# the clock's polarity for the macros hung on them below.
set max_skew 30
set max_slew 60

build_clock_tree $tech(clock_buffers) BUFx16f_ASAP7_75t_L $max_skew $max_slew

# --------------------------------------------------------------------------
# Macro clock pins on the register tree
# --------------------------------------------------------------------------

# Register leaves ahead of the clock gates, found from the port down
# through the tree's buffers, as {buffer parent_net}
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isOutputSignal] || [[$inst getMaster] getName] ni $tech(clock_buffers)} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        set registers 0
        foreach load [$output getITerms] {
            if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves [list $inst $net]
        }
        lappend pending $output
    }
}
puts "register leaves ahead of the clock gates: [llength $leaves]"

# A macro's 25 fF clock pin on a register leaf slows that leaf's edges.
# Each macro gets a leaf buffer of its own instead, on the parent net of the
# nearest register leaf and beside the macro's pins, so it is clocked with
# the flops around it. The buffer is sized for the two pins of a register
# file, 50 fF.
set macro_buffer BUFx12f_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set macro_insts [lsort -unique [lmap term $macro_pins { $term getInst }]]
foreach macro $macro_insts {
    set pins {}
    foreach term $macro_pins {
        if {[$term getInst] eq $macro} {
            lappend pins $term
        }
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign $leaf buffer parent
        lassign [$buffer getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    lassign $nearest buffer parent
    set names {}
    foreach term $pins {
        $term connect $parent
        lappend names "[$macro getName]/[[$term getMTerm] getName]"
    }

    # Just outside the macro's pin edge, where the rows start
    set macro_box [$macro getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set place_x [expr {([$macro_box xMin] - 3 * $dbu) / double($dbu)}]
    } else {
        set place_x [expr {([$macro_box xMax] + 3 * $dbu) / double($dbu)}]
    }
    set place_x [expr {max(1.0, $place_x)}]
    set place_y [expr {$y / double($dbu)}]
    insert_buffer -buffer_cell $macro_buffer -load_pins [get_pins $names] \
        -location [list $place_x $place_y] -buffer_name clkbuf_macro -net_name clknet_macro
    puts [format "%s beside %s, %.1f um from it" [$macro getName] [$buffer getName] [expr {$best / double($dbu)}]]
}

# --------------------------------------------------------------------------
# Port budgets after the tree
# --------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which only
# the built tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [constraints_file lane func]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------

# A build variant's settings may have the chains stitched again on the
# built tree, ahead of hold repair, so that hops stay within a clock leaf.
set restitched {}
if {[info exists chain_order] && $chain_order eq "clock_leaf"} {
    estimate_parasitics -placement
    foreach {clock first last} {clk_core 0 31} {
        set chains {}
        for {set chain $first} {$chain <= $last} {incr chain} {
            lappend chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
        }
        lappend restitched $clock {*}[restitch_by_clock_leaf $clock $chains 300 $chain_tolerance]
    }
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tech(margin,grt)
repair_timing -hold -hold_margin $tech(hold_margin,cts)

detailed_placement
check_placement

# --------------------------------------------------------------------------
# Trial global route
# --------------------------------------------------------------------------

# The placement estimate prices a net by the box round its pins. The top's
# clock trunks route a third longer than that, so whole branches clock up
# to 40 ps later than it says, and at the lane the hold repair above takes
# back setup that only a second setup repair returns. The stage is
# therefore repaired again and judged on a global route, which follows the
# extracted clock arrival of each register to 5 ps (17 ps by placement).
reserve_routing_tracks lane
global_route
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $tech(margin,grt)
repair_timing -hold -hold_margin $tech(hold_margin,cts)
detailed_placement
global_route -end_incremental
check_placement

# --------------------------------------------------------------------------
# Clock cells
# --------------------------------------------------------------------------

# Repair must leave only clock buffers, clock inverters and clock gates
# between the port and the registers and macros.
set clock_cells [concat $tech(clock_buffers) $tech(clock_inverters) $tech(clock_gates)]
set foreign {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$term isOutputSignal] || [$master isBlock] || [string match *DF* [$master getName]]} {
            continue
        }
        if {[$master getName] ni $clock_cells} {
            lappend foreign [$inst getName]
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}
if {[llength $foreign]} {
    error "[llength $foreign] cells on the clock network are no clock cells: [lrange $foreign 0 9]"
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_placed lane cts
set summary [open $build/lane/cts/summary.rpt a]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %s" hold_margin_ps $tech(hold_margin,cts)]
foreach {clock lengths hop_length crossings} $restitched {
    puts $summary [format "%-28s %d" ${clock}_chains [llength $lengths]]
    puts $summary [format "%-28s %d" ${clock}_longest_chain [tcl::mathfunc::max {*}$lengths]]
    puts $summary [format "%-28s %d" ${clock}_leaf_crossings $crossings]
    puts $summary [format "%-28s %.0f" ${clock}_scan_hops_um $hop_length]
}
close $summary
report_clock_skew -digits 1 > $build/lane/cts/skew.rpt
report_clock_skew -hold -digits 1 >> $build/lane/cts/skew.rpt
report_cts -out_file $build/lane/cts/tree.rpt

save_stage lane cts
