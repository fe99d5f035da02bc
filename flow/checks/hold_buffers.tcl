# ==========================================================================
# hold_buffers.tcl : census of the hold repair cells of a routed level
# ==========================================================================

# The count needs no timing views, so none are read. A stale report is
# removed first, so that a run that fails early leaves none to be read as
# this run's.
set report_file $::env(REPORT)
file delete -force $report_file

source flow/lib/setup.tcl
source flow/lib/scan.tcl

set level $::env(LEVEL)
set goal  none
if {[info exists ::env(GOAL)] && $::env(GOAL) ne ""} {
    set goal $::env(GOAL)
    if {![string is digit -strict $goal]} {
        error "GOAL '$goal' is not a whole number"
    }
}
if {![file exists $::env(ODB)]} {
    error "$::env(ODB) not found"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Kinds of cells
# --------------------------------------------------------------------------

# Hold repair names its cells hold<n>. Other buffers, inverters and delay
# cells off the clock tree are repeaters that a chain passes through. Every
# block master but the lane is an SRAM. Fill, taps and decaps hold no
# signal pins and are left out.
proc output_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc input_of {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

set hold_cells {}
set flops {}
set lanes 0
array set kind {}
array set into {}
array set out {}
array set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$inst isPhysicalOnly] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    }
    if {[$master isBlock]} {
        set kind($inst) [expr {$cell eq "lane" ? "lane" : "sram"}]
        if {$cell eq "lane"} {
            incr lanes
        }
    } elseif {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set kind($inst) hold
        lappend hold_cells $inst
        incr hold_masters($cell)
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        set net [output_of $inst]
        set kind($inst) [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? "clock" : "repeater"}]
    } elseif {[string match SDFH* $cell]} {
        set kind($inst) scan
        lappend flops $inst
    } elseif {[string match *DF* $cell]} {
        set kind($inst) flop
        lappend flops $inst
    } else {
        set kind($inst) logic
    }
    if {$kind($inst) in {hold repeater}} {
        set into($inst) [input_of $inst]
        set out($inst)  [output_of $inst]
    }
}
set top [expr {$lanes > 0}]

# --------------------------------------------------------------------------
# Where each hold buffer's chain ends
# --------------------------------------------------------------------------

# The classes of the pins that end the chain from a repeater's output, in
# the order found. A repeater met again (a loop) adds nothing.
proc chain_ends {inst} {
    global kind out chain_ends
    if {[info exists chain_ends($inst)]} {
        return $chain_ends($inst)
    }
    set chain_ends($inst) {}
    set classes {}
    set net $out($inst)
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set sink [$term getInst]
            set pin [[$term getMTerm] getName]
            switch -- $kind($sink) {
                hold - repeater { set found [chain_ends $sink] }
                scan            { set found [expr {$pin eq "SI" ? "scan_in" : $pin eq "D" ? "flop_d" : "other"}] }
                flop            { set found [expr {$pin eq "D" ? "flop_d" : "other"}] }
                sram            { set found sram }
                lane            { set found lane }
                default         { set found other }
            }
            foreach class $found {
                if {$class ni $classes} {
                    lappend classes $class
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne "INPUT" && "port" ni $classes} {
                lappend classes port
            }
        }
    }
    if {![llength $classes]} {
        set classes unloaded
    }
    set chain_ends($inst) $classes
    return $classes
}

set end_classes {scan_in flop_d sram lane port other unloaded}
foreach class $end_classes {
    set by_end($class) 0
}
set mixed 0
foreach inst $hold_cells {
    set classes [chain_ends $inst]
    incr by_end([lindex $classes 0])
    if {[llength $classes] > 1} {
        incr mixed
    }
}

# --------------------------------------------------------------------------
# Scan hops
# --------------------------------------------------------------------------

# From a pin's net back through repeaters to what drives it, as
# {type object holds}: type flop, port, other or none.
proc drive_of {net} {
    global kind into
    set holds 0
    set steps 0
    while {$net ne "NULL" && $steps < 10000} {
        incr steps
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [list port $port $holds]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq ""} {
            break
        }
        switch -- $kind($driver) {
            hold     { incr holds; set net $into($driver) }
            repeater { set net $into($driver) }
            scan - flop { return [list flop $driver $holds] }
            default  { return [list other $driver $holds] }
        }
    }
    return [list none "" $holds]
}

foreach class {same_leaf other_leaf port other} {
    set hops($class) 0
    set hops($class,buffered) 0
    set hops($class,buffers) 0
}
set si_pins 0
set hop_length 0
set leaves {}
foreach flop $flops {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net ne "NULL"} {
        dict set leaves $clock_net 1
    }
    if {$kind($flop) ne "scan"} {
        continue
    }
    incr si_pins
    lassign [drive_of [[$flop findITerm SI] getNet]] type driver holds
    if {$type eq "flop"} {
        set class [expr {[[$driver findITerm CLK] getNet] eq $clock_net ? "same_leaf" : "other_leaf"}]
        set from [inst_position $driver]
    } elseif {$type eq "port"} {
        set class port
        set from [port_position $driver]
    } else {
        set class other
        set from {}
    }
    incr hops($class)
    incr hops($class,buffers) $holds
    if {$holds} {
        incr hops($class,buffered)
    }
    if {[llength $from]} {
        lassign $from x1 y1
        lassign [inst_position $flop] x2 y2
        incr hop_length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    }
}

# --------------------------------------------------------------------------
# Flop D pins behind hold buffers
# --------------------------------------------------------------------------

# A module is the first part of the flop's name, two parts at the top, or
# "(level)" for a flop of the level's own.
set depth [expr {$top ? 2 : 1}]
array set module_pins {}
array set module_holds {}
set d_pins 0
foreach flop $flops {
    set net [[$flop findITerm D] getNet]
    set holds 0
    set seen {}
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
                break
            }
        }
        if {$driver eq "" || $kind($driver) ni {hold repeater} || [dict exists $seen $driver]} {
            break
        }
        dict set seen $driver 1
        if {$kind($driver) eq "hold"} {
            incr holds
        }
        set net $into($driver)
    }
    if {!$holds} {
        continue
    }
    incr d_pins
    set parts [lrange [split [string map {\\ {}} [$flop getName]] .] 0 end-1]
    set module [expr {[llength $parts] ? [join [lrange $parts 0 [expr {$depth - 1}]] .] : "(level)"}]
    incr module_pins($module)
    incr module_holds($module) $holds
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set count [llength $hold_cells]
set failed [expr {$goal ne "none" && $count > $goal}]
set lines {}
foreach {name value} [list \
    level                      $level \
    hold_buffers               $count \
    goal                       $goal \
    si_pins                    $si_pins \
    si_hops_same_leaf          $hops(same_leaf) \
    si_hops_same_leaf_buffered $hops(same_leaf,buffered) \
    si_hops_same_leaf_buffers  $hops(same_leaf,buffers) \
    si_hops_other_leaf         $hops(other_leaf) \
    si_hops_other_leaf_buffered $hops(other_leaf,buffered) \
    si_hops_other_leaf_buffers $hops(other_leaf,buffers) \
    si_hops_port               $hops(port) \
    si_hops_port_buffered      $hops(port,buffered) \
    si_hops_port_buffers       $hops(port,buffers) \
    si_hops_unresolved         $hops(other) \
    scan_hop_length_um         [format %.1f [expr {$hop_length / double($dbu)}]] \
    clock_leaves               [dict size $leaves]] {
    lappend lines [format "%-28s %s" $name $value]
}

lappend lines "" "Hold buffers by the pin that ends their chain"
foreach {class text} {
    scan_in  "scan SI pin of a flop"
    flop_d   "D pin of a flop"
    sram     "SRAM input"
    lane     "lane input"
    port     "output port"
    other    "other logic"
    unloaded "no load"
} {
    if {$class eq "lane" && !$top} {
        continue
    }
    lappend lines [format "    %-32s %7d" $text $by_end($class)]
}
lappend lines [format "    %-32s %7d" "chains ending in several classes" $mixed]
lappend lines "    (such a chain counts under the class of the first end found)"

lappend lines "" "Hold buffer cells"
foreach cell [lsort [array names hold_masters]] {
    lappend lines [format "    %-32s %7d" $cell $hold_masters($cell)]
}

lappend lines "" "Scan hops to SI pins       hops   buffered   hold buffers"
foreach {class text} {same_leaf "within one leaf" other_leaf "to another leaf" port "from a scan input" other "from anything else"} {
    lappend lines [format "    %-20s %7d %10d %14d" $text $hops($class) $hops($class,buffered) $hops($class,buffers)]
}

set ranked [lsort -integer -decreasing -index 1 [lmap module [array names module_pins] {
    list $module $module_pins($module) $module_holds($module)
}]]
lappend lines "" "Flop D pins behind hold buffers: $d_pins in [llength $ranked] modules, the first 10" \
    [format "    %-40s %7s %14s" module "D pins" "hold buffers"]
foreach entry [lrange $ranked 0 9] {
    lassign $entry module pins buffers
    lappend lines [format "    %-40s %7d %14d" $module $pins $buffers]
}
lappend lines "    (a hold buffer before several D pins counts for each of them)"

lappend lines "" "hold-buffers $level: $count against goal $goal: [expr {$failed ? "FAIL" : "PASS"}]"

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failed} {
    error "hold-buffers $level: $count hold buffers, $goal at most"
}
