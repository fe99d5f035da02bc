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

# --------------------------------------------------------------------------
# Stitching by clock leaf
# --------------------------------------------------------------------------

# The flops of the chain that ends at a scan output port, and the repeaters
# that repair put between them, as {flops repeaters}.
proc chain_cells {scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_out] getNet]
    set flops {}
    set repeaters {}
    set limit [llength [$block getInsts]]
    while {$net ne "NULL" && [llength $flops] + [llength $repeaters] < $limit} {
        set from_port 0
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set from_port 1
            }
        }
        if {$from_port} {
            break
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
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend repeaters $inst
            set net [[$inst findITerm A] getNet]
        } else {
            error "chain of $scan_out passes through [$inst getName] ($master)"
        }
    }
    return [list [lreverse $flops] $repeaters]
}

# The net behind a scan input port, past the buffers that are kept at the
# port.
proc chain_head {scan_in} {
    set net [input_net [[ord::get_db_block] findBTerm $scan_in]]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![$inst isDoNotTouch] || ![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# The pin that a chain's last flop drives: the scan output port, or the
# input of the buffer that is kept ahead of it. A kept buffer whose output
# also drives logic belongs to that logic, so the walk stops short of it.
proc chain_tail {scan_out} {
    set port [[ord::get_db_block] findBTerm $scan_out]
    set net [$port getNet]
    set sink $port
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        set shared [expr {[string match *dbITerm* $sink] ? $loads > 1 : $loads > 0}]
        if {$driver eq "" || $shared || ![$driver isDoNotTouch] || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set sink [$driver findITerm A]
        set net [$sink getNet]
    }
    return $sink
}

# A kept buffer at a port is taken off and put on again with its
# dont_touch lifted for the moment.
proc detach_sink {sink} {
    if {[string match *dbITerm* $sink]} {
        set inst [$sink getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $sink disconnect
        $inst setDoNotTouch $kept
    } else {
        $sink disconnect
    }
}

proc attach_sink {sink net} {
    if {[string match *dbITerm* $sink]} {
        set inst [$sink getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $sink connect $net
        $inst setDoNotTouch $kept
    } else {
        $sink connect $net
    }
}

proc early_clock_arrival {inst} {
    set name [string map {[ \\[ ] \\]} [$inst getName]]
    get_property [get_pins $name/CLK] arrival_min_rise
}

# Orders the flops of a chain leaf by leaf, from the nearest flop on, each
# next flop the nearest that is left.
proc nearest_path {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list {*}[inst_position $inst] $inst]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set distance ""
        set index 0
        foreach entry $left {
            lassign $entry px py
            set d [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance eq "" || $d < $distance} {
                set distance $d
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# The next leaf of a chain, from leaves in falling order of arrival as
# {arrival flops}: the nearest to the point among those that arrive within
# the tolerance of the latest.
proc next_leaf {leaves x y tolerance} {
    set latest [lindex $leaves 0 0]
    set pick 0
    set best ""
    set index 0
    foreach entry $leaves {
        if {[lindex $entry 0] < $latest - $tolerance} {
            break
        }
        foreach inst [lindex $entry 1] {
            lassign [inst_position $inst] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set pick $index
            }
        }
        incr index
    }
    return $pick
}

# Stitches the scan flops of one clock domain again once the clock tree is
# built, on the same port pairs, and returns the lengths of the chains and
# the scan wire, as {lengths hop_length_um crossings}.
#
# The flops are cut into one band per chain along the edge that holds the
# ports, as at placement, but whole clock leaves go to a band where the
# lengths allow. Inside a chain the flops of one leaf follow each other, and
# the leaves follow in falling order of their early clock arrival at the
# fast corner, so that each hop between leaves is launched no earlier than
# it is captured. The chain's latest leaf therefore meets the scan input
# port, whose minimum input delay counts from the mean arrival. Among leaves
# that arrive within the tolerance (ps) of the latest one left, the nearest
# comes first, which keeps the scan wire short where the order costs
# little hold slack.
#
# The old chains are taken apart first: every SI pin is freed, and the
# repeaters that repair put on the chains go once they drive nothing. Kept
# buffers at the ports stay. The stage stops on a chain over the longest
# allowed and on a flop of another clock domain.
proc restitch_by_clock_leaf {domain chains longest {tolerance 0.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Flops of the old chains
    set flops {}
    set repeaters {}
    foreach pair $chains {
        lassign [chain_cells [lindex $pair 1]] members buffers
        lappend flops {*}$members
        lappend repeaters {*}$buffers
    }
    foreach inst $flops {
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $domain} {
            error "scan flop [$inst getName] on $root lies in a chain of $domain"
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq $domain} {
            incr count
        }
    }
    if {$count != [llength [lsort -unique $flops]] || $count != [llength $flops]} {
        error "$domain has $count scan flops, its chains hold [llength $flops]"
    }
    if {$count > $longest * [llength $chains]} {
        error "$count flops on $domain need more than [llength $chains] chains of $longest"
    }

    # Ports in order along their edge, as the first stitching took them
    set first [lindex $chains 0 0]
    lassign [port_position [$block findBTerm $first]] x y
    set die [$block getDieArea]
    set west  [expr {$x - [$die xMin]}]
    set east  [expr {[$die xMax] - $x}]
    set south [expr {$y - [$die yMin]}]
    set north [expr {[$die yMax] - $y}]
    set upright [expr {min($west, $east) < min($south, $north)}]
    set along [expr {$upright ? 1 : 0}]
    set ranked {}
    foreach pair $chains {
        lappend ranked [list [lindex [port_position [$block findBTerm [lindex $pair 0]]] $along] $pair]
    }
    set chains [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]

    # Chain ends before the old chains are taken apart
    set ends {}
    foreach pair $chains {
        lassign $pair scan_in scan_out
        lappend ends [list [chain_head $scan_in] [chain_tail $scan_out]]
    }

    # Old chains apart
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    foreach end $ends {
        set sink [lindex $end 1]
        set net [$sink getNet]
        detach_sink $sink
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    # Repeaters by name, once each, since a chain can meet one twice and a
    # destroyed instance must not be touched again
    set repeaters [lsort -unique [lmap inst $repeaters { $inst getName }]]
    set removed 0
    set dead 1
    while {$dead} {
        set dead 0
        set kept {}
        foreach name $repeaters {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {[$inst isDoNotTouch] || ($output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]]))} {
                lappend kept $name
                continue
            }
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
            incr removed
            set dead 1
        }
        set repeaters $kept
    }

    # Leaves and their early arrival at the fast corner
    set leaf_of [dict create]
    set members [dict create]
    set arrival [dict create]
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict set leaf_of $inst $leaf
        dict lappend members $leaf $inst
        dict set arrival $inst [early_clock_arrival $inst]
    }
    set leaves {}
    dict for {leaf insts} $members {
        set position 0.0
        set time 0.0
        foreach inst $insts {
            set position [expr {$position + [lindex [inst_position $inst] $along]}]
            set time [expr {$time + [dict get $arrival $inst]}]
        }
        set size [llength $insts]
        lappend leaves [list [expr {$position / $size}] [expr {$time / $size}] $leaf]
    }

    # Bands of whole leaves in port order, a leaf cut only where a band
    # would else run over its share
    set sequence {}
    foreach entry [lsort -real -index 0 $leaves] {
        set leaf [lindex $entry 2]
        set insts [lsort -real -index 0 [lmap inst [dict get $members $leaf] { list [lindex [inst_position $inst] $along] $inst }]]
        lappend sequence {*}[lmap item $insts { lindex $item 1 }]
    }
    set bands [llength $chains]
    set lengths {}
    set hop_length 0
    set crossings 0
    for {set band 0} {$band < $bands} {incr band} {
        set from [expr {$band * $count / $bands}]
        set to   [expr {($band + 1) * $count / $bands - 1}]
        set group [lrange $sequence $from $to]

        # Leaves of the band, latest first
        set band_leaves [dict create]
        foreach inst $group {
            dict lappend band_leaves [dict get $leaf_of $inst] $inst
        }
        set timed {}
        dict for {leaf insts} $band_leaves {
            set time 0.0
            foreach inst $insts {
                set time [expr {$time + [dict get $arrival $inst]}]
            }
            lappend timed [list [expr {$time / [llength $insts]}] $insts]
        }
        lassign [lindex $chains $band] scan_in scan_out
        lassign [port_position [$block findBTerm $scan_in]] x y
        set order {}
        set left [lsort -real -decreasing -index 0 $timed]
        while {[llength $left]} {
            set pick [next_leaf $left $x $y $tolerance]
            set path [nearest_path [lindex $left $pick 1] $x $y]
            set left [lreplace $left $pick $pick]
            lappend order {*}$path
            lassign [inst_position [lindex $path end]] x y
            incr crossings
        }
        incr crossings -1

        if {[llength $order] > 1 && [string match *stage1_n* [[lindex $order end] getName]]} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        if {[llength $order] > $longest} {
            error "chain of $scan_in would hold [llength $order] flops, over $longest"
        }

        # Stitching, with the hop lengths from port to port
        lassign [lindex $ends $band] net sink
        lassign [port_position [$block findBTerm $scan_in]] x y
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
            lassign [inst_position $inst] next_x next_y
            set hop_length [expr {$hop_length + abs($next_x - $x) + abs($next_y - $y)}]
            set x $next_x
            set y $next_y
        }
        lassign [port_position [$block findBTerm $scan_out]] next_x next_y
        set hop_length [expr {$hop_length + abs($next_x - $x) + abs($next_y - $y)}]
        attach_sink $sink $net

        # A scan output that shares the last flop's output with logic gets
        # a buffer of its own, since no port may meet logic directly.
        if {![string match *dbITerm* $sink] && [llength [$net getITerms]] > 1} {
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports [string map {[ \\[ ] \\]} $scan_out]] \
                -buffer_name scan_out_buffer -net_name scan_out_net
        }
        lappend lengths [llength $order]
    }
    puts "restitched $domain: [llength $lengths] chains, $crossings hops between leaves, $removed repeaters taken out"
    return [list $lengths [expr {$hop_length / double($dbu)}] $crossings]
}

