# ==========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# Every DFFHQNx<n> becomes the SDFHx<n> of the same flavour. Both have only
# QN, so the function is unchanged with SE low. The new flop keeps the old
# name, so the registers still pair with the source. SI stays open until the
# chains are stitched.
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d+)(_ASAP7_75t_\w+)$} $master -> drive flavour]} {
            continue
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block [$db findMaster SDFHx$drive$flavour] ${name}__scan]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        odb::dbInst_destroy $inst
        $scan rename $name
        incr swapped
    }
    return $swapped
}

# --------------------------------------------------------------------------
# Clock domains
# --------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates, buffers and
# inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc port_position {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_position {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net on an input port, made if the port has none.
proc input_net {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$port getName]]
        $port connect $net
    }
    return $net
}

# An output port is cut from the tie cell that the RTL's constant left on
# it, and the tie cell goes once it drives nothing else.
proc release_output {port} {
    set net [$port getNet]
    if {$net eq "NULL"} {
        return
    }
    $port disconnect
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__qn]
        $term connect $net
    }
    return $net
}

# Stitches the scan flops of one clock domain into the chains on the given
# port pairs, and returns their lengths. Chains that must exceed the longest
# allowed are still made, so that placement goes on, and the checks report
# them. Flops are cut into bands along the edge that holds the ports,
# one band per chain in the order of the ports. Each chain runs out from the
# edge in one half of its band and back in the other, so it starts and ends
# near its ports. No chain ends on the first stage of a reset synchronizer,
# whose output would then reach a port straight from an asynchronous input.
proc stitch_scan_chains {domain chains longest} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[clock_root [$inst findITerm CLK]] eq $domain} {
                lappend flops $inst
            }
        }
    }
    set count [llength $flops]
    set needed [expr {($count + $longest - 1) / $longest}]
    if {$needed > [llength $chains]} {
        puts "Warning: $count flops on $domain need $needed chains of $longest, [llength $chains] given; the chains run longer"
    }

    # Ports along one edge vary in y on the west and east edges and in x on
    # the south and north edges.
    set first [lindex $chains 0 0]
    lassign [port_position [$block findBTerm $first]] x y
    set die [$block getDieArea]
    set west  [expr {$x - [$die xMin]}]
    set east  [expr {[$die xMax] - $x}]
    set south [expr {$y - [$die yMin]}]
    set north [expr {[$die yMax] - $y}]
    set upright [expr {min($west, $east) < min($south, $north)}]
    set along [expr {$upright ? 1 : 0}]
    set across [expr {1 - $along}]

    set ranked {}
    foreach pair $chains {
        lappend ranked [list [lindex [port_position [$block findBTerm [lindex $pair 0]]] $along] $pair]
    }
    set chains [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]

    set placed [lmap inst $flops { list [lindex [inst_position $inst] $along] [lindex [inst_position $inst] $across] $inst }]
    set placed [lsort -real -index 0 $placed]

    set edge_near [expr {$upright ? ($west < $east) : ($south < $north)}]
    set bands [llength $chains]
    set lengths {}
    for {set band 0} {$band < $bands} {incr band} {
        set from [expr {$band * $count / $bands}]
        set to   [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $placed $from $to]
        set half [expr {[llength $members] / 2}]
        set outward [lsort -real -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set inward  [lsort -real -index 1 -decreasing [lrange $members $half end]]
        if {!$edge_near} {
            set outward [lreverse $outward]
            set inward  [lreverse $inward]
        }
        set order [lmap entry [concat $outward $inward] { lindex $entry 2 }]

        if {[llength $order] > 1 && [string match *stage1_n* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }

        lassign [lindex $chains $band] scan_in scan_out
        set net [input_net [$block findBTerm $scan_in]]
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }
        set port [$block findBTerm $scan_out]
        release_output $port
        $port connect $net
        lappend lengths [llength $order]
    }
    return $lengths
}

# --------------------------------------------------------------------------
# Tracing
# --------------------------------------------------------------------------

# The flops of the chain that ends at a scan output port, from its scan input
# on, and the input port that starts it, as {flops scan_in}. The chain is
# followed backwards from driver to driver, through any buffers that repair
# put on it.
proc trace_chain {scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_out] getNet]
    set flops {}
    set limit [llength [$block getInsts]]
    while {$net ne "NULL" && [llength $flops] < $limit} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list [lreverse $flops] [$port getName]]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[$inst getFirstInput] ne "NULL"} {
            set net [[$inst getFirstInput] getNet]
        } else {
            break
        }
    }
    return [list [lreverse $flops] ""]
}
