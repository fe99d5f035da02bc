# ==========================================================================
# cts.tcl : top clock trees and repair at both corners
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
source tools/layout_hooks.tcl
source tools/top_hooks.tcl

# --------------------------------------------------------------------------
# Slow and fast corners
# --------------------------------------------------------------------------

define_corners slow fast
read_db $build/fitzroy/place/fitzroy.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $build/lane/views/lane_$library.lib] {
        read_liberty -corner $corner $lib
    }
}
read_sdc [constraints_file fitzroy func]
set_wires fitzroy
skip_crosstalk_repair

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports {clk_core clk_cfg}

# --------------------------------------------------------------------------
# Lane scan ports
# --------------------------------------------------------------------------

# Each lane's scan pins face the die edge across the 4.32 um strip, whose
# rows hold one buffer for each of them. Placement put its buffers on these
# nets wherever it found room, some 40 um away in the channels between
# lanes, so they come out, and each port gets a buffer of its own in the
# strip level with the lane's pin.
set lane_scan_ports {}
set scan_buffers {}
foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "lane"} {
        continue
    }
    foreach term [$lane getITerms] {
        if {![regexp {^scan_(in|out)} [[$term getMTerm] getName]]} {
            continue
        }
        set net [$term getNet]
        set chain {}
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set next "NULL"
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $lane || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                if {[$term isInputSignal] && [$other isOutputSignal]} {
                    set next [[$inst findITerm A] getNet]
                } elseif {[$term isOutputSignal] && [$other isInputSignal] && [llength [$net getITerms]] == 2} {
                    set next [[$inst findITerm Y] getNet]
                } else {
                    continue
                }
                lappend chain [$inst getName]
            }
            set net $next
        }
        if {$net ne "NULL"} {
            lappend lane_scan_ports [[lindex [$net getBTerms] 0] getName]
            lappend scan_buffers {*}$chain
        }
    }
}
if {[llength $scan_buffers]} {
    remove_buffers [get_cells $scan_buffers]
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set scan_port_buffers {}
foreach name $lane_scan_ports {
    set net [[$block findBTerm $name] getNet]
    set box [[lindex [$net getITerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x [expr {$x < $die_width / 2 ? 1.0 : $die_width - 2.0}]
    lappend scan_port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name scan_port_buffer -net_name scan_port_net]
}
puts "lane scan ports: [llength $lane_scan_ports], buffers taken out: [llength $scan_buffers], put in the strip: [llength $scan_port_buffers]"

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every other port that switches must meet a buffer alone. An input that
# reaches logic or a register gets a buffer behind the port, and an output
# driven by anything else gets one ahead of it. scan_en and test_mode are
# constant in both modes, and tied outputs never switch. Setup repair takes
# out buffers that do not pay, so these and the buffers that placement left
# at ports are kept by dont_touch.
set port_buffers {}
set kept_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    set name [$port getName]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || $name in [concat $clock_ports scan_en test_mode $lane_scan_ports]} {
        continue
    }
    set bare 0
    set buffers {}
    foreach term [$net getITerms] {
        if {[$port getIoType] eq "OUTPUT" && ![$term isOutputSignal]} {
            continue
        }
        set master [[$term getInst] getMaster]
        if {[string match TIE* [$master getName]]} {
            set bare 0
            set buffers {}
            break
        }
        if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} {
            set bare 1
        } else {
            lappend buffers [[$term getInst] getName]
        }
    }
    if {$bare} {
        lappend port_buffers [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name port_buffer -net_name port_net]
    } else {
        lappend kept_buffers {*}$buffers
    }
}
set_dont_touch [concat $port_buffers $scan_port_buffers [get_cells $kept_buffers]]
puts "port buffers: [llength $port_buffers] added, [llength $kept_buffers] kept"

# --------------------------------------------------------------------------
# SRAM clock pins off the nets
# --------------------------------------------------------------------------

# The tree builder would put the SRAMs on a branch of their own with the
# lanes, clocked well ahead of the flops. Their clock pins leave the nets
# here and join the register tree of the same net once it is built. The
# scratch stands behind the table builder's clock gate, the others on the
# port's net. The lanes stay, so the tree counts their insertion delay.
set sram_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "lane"} {
        continue
    }
    set term [$inst findITerm clk]
    set net [$term getNet]
    if {$net ne "NULL"} {
        lappend sram_pins [list $term [$net getName]]
        $term disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_pins]"

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Registers on port paths must lie within 30 ps of their mean arrival, and
# the skew bound is that figure. The slew aim at SS keeps the clock pins
# under 60 ps at TT. Buffers alone keep the leaves' polarity for the SRAMs.
set max_skew 30
set max_slew 60

build_clock_tree $tech(clock_buffers) BUFx16f_ASAP7_75t_L $max_skew $max_slew

# The tree builder gives its upper nets double spacing, which global
# routing's estimate does not know. Those nets then read some 25% less
# capacitance once extracted than at global routing, where hold is
# repaired, and a path from a late-estimated branch lost 50 ps of setup
# between the two. They keep the default rule instead.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# --------------------------------------------------------------------------
# SRAM clock pins on the register tree
# --------------------------------------------------------------------------

# Buffers of the tree below a net that drive registers, found through the
# tree's buffers and not past a clock gate, as {buffer parent_net}
proc register_leaves {net} {
    global tech
    set leaves {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal] || [[$inst getMaster] getName] ni $tech(clock_buffers)} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            foreach load [$output getITerms] {
                if {[string match *DF* [[[$load getInst] getMaster] getName]]} {
                    lappend leaves [list $inst $net]
                    break
                }
            }
            lappend pending $output
        }
    }
    return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pin, clocked at
# least 70 ps at SS ahead of the nearest register leaf of its former net.
# The SRAMs hold their inputs 50 ps after the clock, which the flops just
# before their pins, clocked with them, meet only through some five hold
# buffers a pin, about 5,000 on the tile banks alone. The writes have over
# 150 ps of setup to spare, and the reads gain the lead. The buffer's net
# is found by walking up the tree from the leaf, never past a clock gate.
set sram_lead 70
set ::clock_tree_built 1
read_sdc [constraints_file fitzroy func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# The earliest clock arrival of the registers that drive an SRAM's inputs
# through buffers and inverters
proc launch_arrival {macro corner} {
    set earliest ""
    foreach term [$macro getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] eq "clk" || [$term getNet] eq "NULL"} {
            continue
        }
        set net [$term getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match *DF* $master]} {
                set name [string map {[ \\[ ] \\]} [$driver getName]]
                set arrival [pin_arrival [get_pins $name/CLK] $corner]
                if {$earliest eq "" || $arrival < $earliest} {
                    set earliest $arrival
                }
                break
            }
            if {![regexp {^(BUF|INV)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return $earliest
}

proc tree_driver {net} {
    global tech
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $tech(clock_buffers)} {
            return [$term getInst]
        }
    }
    return ""
}

foreach entry $sram_pins {
    lassign $entry term net_name
    set macro [$term getInst]
    set leaves [register_leaves [$block findNet $net_name]]
    if {![llength $leaves]} {
        error "no register leaf below $net_name for [$macro getName]"
    }
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    lassign $nearest buffer parent
    set leaf_arrival [pin_arrival [$buffer getName]/Y slow]

    # A build variant may count the lead from the earliest register that
    # launches the SRAM's inputs, which can lie on a gated leaf earlier
    # than the nearest register leaf.
    if {[info exists sram_lead_reference] && $sram_lead_reference eq "launch"} {
        set launch [launch_arrival $macro slow]
        if {$launch ne "" && $launch < $leaf_arrival} {
            puts [format "%s: inputs launched %.1f ps ahead of %s at SS" [$macro getName] [expr {$leaf_arrival - $launch}] [$buffer getName]]
            set leaf_arrival $launch
        }
    }

    # Up the tree while the net is later than the lead allows, counting
    # some 15 ps for the SRAM's own buffer
    set net $parent
    while {1} {
        set driver [tree_driver $net]
        if {$driver eq "" || [pin_arrival [$driver getName]/Y slow] + 15 <= $leaf_arrival - $sram_lead} {
            break
        }
        set input [[$driver findITerm A] getNet]
        if {[tree_driver $input] eq "" && ![llength [$input getBTerms]]} {
            break
        }
        set net $input
    }
    $term connect $net

    # Just outside the pin edge, where the rows start
    set macro_box [$macro getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
        set place_x [expr {([$macro_box xMin] - 3 * $dbu) / double($dbu)}]
    } else {
        set place_x [expr {([$macro_box xMax] + 3 * $dbu) / double($dbu)}]
    }
    set place_x [expr {max(1.0, $place_x)}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins "[$macro getName]/clk"] \
        -location [list $place_x [expr {$y / double($dbu)}]] -buffer_name clkbuf_sram -net_name clknet_sram
    estimate_parasitics -placement

    # A build variant may check the lead that the SRAM gets. The wire from
    # the chosen net to the buffer beside the macro can take far more than
    # the 15 ps allowed above, so the buffer's input moves up the tree, a
    # net at a time, until the lead is met or the net has no tree driver.
    if {[info exists sram_lead_check] && $sram_lead_check} {
        set sram_buffer [[lindex [lmap term [[[$macro findITerm clk] getNet] getITerms] {
            expr {[$term isOutputSignal] ? $term : [continue]}
        }] 0] getInst]
        set launch_fast [launch_arrival $macro fast]
        while {$leaf_arrival - [pin_arrival [$macro getName]/clk slow] < $sram_lead ||
               ($launch_fast ne "" && $launch_fast - [pin_arrival [$macro getName]/clk fast] < $sram_lead_fast)} {
            set driver [tree_driver $net]
            if {$driver eq ""} {
                break
            }
            set input [[$driver findITerm A] getNet]
            if {[tree_driver $input] eq "" && ![llength [$input getBTerms]]} {
                break
            }
            set term [$sram_buffer findITerm A]
            $term disconnect
            $term connect $input
            set net $input
            estimate_parasitics -placement
        }
    }
    puts [format "%s on %s, %.1f ps ahead of %s at SS" [$macro getName] [$net getName] \
        [expr {$leaf_arrival - [pin_arrival [$macro getName]/clk slow]}] [$buffer getName]]
}

# --------------------------------------------------------------------------
# clk_cfg on time with clk_core
# --------------------------------------------------------------------------

# Paths between the two clocks are timed as synchronous, but the tree
# builder balances each clock alone, and the small clk_cfg tree reaches its
# registers some 190 ps before clk_core. Clock buffers go in at the clk_cfg
# port until its mean register arrival at SS is within 10 ps of clk_core's,
# which spares the hold buffers of every path from clk_cfg.
set ::clock_tree_built 1
read_sdc [constraints_file fitzroy func]
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk_core slow]
set delay_buffers 0
while {[mean_clock_arrival clk_cfg slow] < $core_arrival - 10} {
    insert_buffer -net [get_nets clk_cfg] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clkbuf_cfg_delay -net_name clknet_cfg_delay
    estimate_parasitics -placement
    incr delay_buffers
    if {$delay_buffers > 20} {
        error "clk_cfg still [format %.1f [expr {$core_arrival - [mean_clock_arrival clk_cfg slow]}]] ps ahead after 20 buffers"
    }
}
puts [format "clk_cfg delayed by %d buffers: mean arrival %.1f ps, clk_core %.1f ps" \
    $delay_buffers [mean_clock_arrival clk_cfg slow] $core_arrival]

# --------------------------------------------------------------------------
# Port budgets after the tree
# --------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which only
# the built tree gives, so the constraints are read again.
read_sdc [constraints_file fitzroy func]
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Output port registers not ahead of the mean
# --------------------------------------------------------------------------

# An output's minimum delay counts from the mean register arrival, so a
# register that launches an output from an earlier leaf pays the gap in
# hold buffers, five or so on each coefficient output in run K6. A build
# variant may give such registers a clock buffer of their own on their
# leaf, which brings them past the mean at FF and stays within the 30 ps of
# the port skew check.
set lagged 0
if {[info exists output_register_lag] && $output_register_lag} {
    estimate_parasitics -placement
    set mean_fast [mean_clock_arrival clk_core fast]
    set groups [dict create]
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "OUTPUT" || [string match scan_out* [$port getName]] || [$port getNet] eq "NULL"} {
            continue
        }
        set net [$port getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match *DF* $master]} {
                set clock_pin [$driver findITerm CLK]
                if {[clock_root $clock_pin] eq "clk_core"} {
                    set name [string map {[ \\[ ] \\]} [$driver getName]]/CLK
                    if {[pin_arrival [get_pins $name] fast] < $mean_fast} {
                        dict lappend groups [[$clock_pin getNet] getName] $name
                    }
                }
                break
            }
            if {![regexp {^(BUF|INV)} $master]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    dict for {leaf pins} $groups {
        set pins [lsort -unique $pins]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
            -buffer_name clkbuf_port_lag -net_name clknet_port_lag
        incr lagged [llength $pins]
    }
    estimate_parasitics -placement
    puts [format "output registers ahead of the mean at FF (%.1f ps): %d on %d leaves, each leaf given a lag buffer" \
        $mean_fast $lagged [dict size $groups]]
}

# --------------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------------

# A build variant's settings may have the chains stitched again on the
# built tree, ahead of hold repair, so that hops stay within a clock leaf.
set restitched {}
if {[info exists chain_order] && $chain_order eq "clock_leaf"} {
    estimate_parasitics -placement
    foreach {clock first last} {clk_cfg 128 129 clk_core 130 167} {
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

# Cells other than clock buffers, clock inverters and clock gates between
# the clock ports and the registers, SRAMs and lanes, by instance name
proc foreign_clock_cells {} {
    global tech block clock_ports
    set clock_cells [concat $tech(clock_buffers) $tech(clock_inverters) $tech(clock_gates)]
    set foreign {}
    set pending [lmap port $clock_ports { [$block findBTerm $port] getNet }]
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
    return $foreign
}

estimate_parasitics -placement
repair_clock_nets

# repair_clock_nets buffers long clock wires with data buffers such as
# BUFx3, so each becomes a BUFx4f, the smallest clock buffer, of its own
# threshold flavour.
foreach name [foreign_clock_cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx\d+[a-z]*(_ASAP7_75t_[LR])$} $master -> flavour]} {
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster BUFx4f$flavour]
    puts "clock wire buffer $name: $master to BUFx4f$flavour"
}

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
reserve_routing_tracks fitzroy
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
# between the ports and the registers, SRAMs and lanes.
set foreign [foreign_clock_cells]
if {[llength $foreign]} {
    error "[llength $foreign] cells on the clock network are no clock cells: [lrange $foreign 0 9]"
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_placed fitzroy cts
set summary [open $build/fitzroy/cts/summary.rpt a]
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
puts $summary [format "%-28s %d" port_buffers [llength $port_buffers]]
puts $summary [format "%-28s %d" clk_cfg_delay_buffers $delay_buffers]

# Mean clock arrival at the top's registers and at the lanes' clock pins,
# midway between early and late. The lanes' own insertion delay comes on
# top of the latter.
proc lane_arrival {lane corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $lane/clk_core]
    regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" register_arrival_ps_$corner [mean_clock_arrival clk_core $corner]]
    puts $summary [format "%-28s %.1f" clk_cfg_arrival_ps_$corner [mean_clock_arrival clk_cfg $corner]]
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        puts $summary [format "%-28s %.1f" ${lane}_pin_arrival_ps_$corner [lane_arrival $lane $corner]]
    }
}
close $summary
report_clock_skew -digits 1 > $build/fitzroy/cts/skew.rpt
report_clock_skew -hold -digits 1 >> $build/fitzroy/cts/skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $build/fitzroy/cts/skew.rpt
report_cts -out_file $build/fitzroy/cts/tree.rpt

save_stage fitzroy cts
