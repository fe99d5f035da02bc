# ==========================================================================
# cts.tcl : top clock trees and repair at both corners
# ==========================================================================

source flow/lib/setup.tcl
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
read_sdc constraints/fitzroy_func.sdc
set_wires fitzroy
skip_crosstalk_repair

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_ports {clk_core clk_cfg}

# --------------------------------------------------------------------------
# Lane scan ports
# --------------------------------------------------------------------------

# Each lane's scan pins face the die edge across the 2.16 um strip, which
# holds no rows. A buffer between pin and port can only stand in the
# channel between lanes, some 40 um away, and the strip has too few
# upright tracks for the wires up to it. The buffers that placement put on
# these nets come out, and the ports meet the lanes' own port buffers just
# behind their pins.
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
puts "lane scan ports: [llength $lane_scan_ports], buffers taken out: [llength $scan_buffers]"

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
set_dont_touch [concat $port_buffers [get_cells $kept_buffers]]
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

# Each SRAM gets a leaf buffer of its own beside its clock pin, on the
# parent net of the nearest register leaf of its former net, so that it is
# clocked with the flops around it. Its pin is 25 fF.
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
    $term connect $parent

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
    puts [format "%s beside %s, %.1f um from it" [$macro getName] [$buffer getName] [expr {$best / double($dbu)}]]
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
read_sdc constraints/fitzroy_func.sdc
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
read_sdc constraints/fitzroy_func.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $tech(margin,cts)
repair_timing -hold -hold_margin $tech(hold_margin,cts)

detailed_placement
check_placement

# --------------------------------------------------------------------------
# Clock cells
# --------------------------------------------------------------------------

# Repair must leave only clock buffers, clock inverters and clock gates
# between the ports and the registers, SRAMs and lanes.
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
if {[llength $foreign]} {
    error "[llength $foreign] cells on the clock network are no clock cells: [lrange $foreign 0 9]"
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

estimate_parasitics -placement
report_placed fitzroy cts
set summary [open $build/fitzroy/cts/summary.rpt a]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %s" hold_margin_ps $tech(hold_margin,cts)]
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
