# ==========================================================================
# layout.tcl : abstract, DEF and timing models read by the router
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/views.tcl
set_thread_count 3

set level $::env(LEVEL)
set views $build/handoff

# --------------------------------------------------------------------------
# Kit, lane abstract, own abstract, routed DEF and timing models
# --------------------------------------------------------------------------

read_lefs [expr {$level eq "fitzroy" ? [list $views/lane/lane.lef] : {}}]
read_lef $views/$level/$level.lef
read_def $views/$level/$level.def
foreach corner {SS TT FF} {
    read_liberty $views/$level/${level}_$corner.lib
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $level]
set die    [$block getDieArea]

file mkdir $build/readback
begin_section $build/readback/layout_$level.rpt "Abstract, DEF and timing models of $level"
item files "$level.lef, $level.def, ${level}_SS.lib, ${level}_TT.lib, ${level}_FF.lib"

# --------------------------------------------------------------------------
# Routed DEF
# --------------------------------------------------------------------------

# A net is open when it joins two or more pins and has no wire.
set open 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr open
    }
}
item "DEF cells" [llength [$block getInsts]]
item "DEF nets" [llength [$block getNets]]
item "DEF nets without wires" $open
require [expr {$open == 0}] "$open nets of two or more pins have no wires"

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

set size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
set bbox [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
item "abstract size (um)" "$size (DEF $bbox)"
require [expr {$size eq $bbox}] "the abstract is $size um and the DEF's outline $bbox um"

set lef_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
        lappend lef_pins [$term getName]
    }
}
set def_pins {}
foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND}} {
        lappend def_pins [$port getName]
    }
}
set lef_pins [lsort $lef_pins]
set def_pins [lsort $def_pins]
item "abstract signal pins" "[llength $lef_pins] (DEF [llength $def_pins])"
require [expr {$lef_pins eq $def_pins}] "the abstract's signal pins differ from the DEF's ports"

# Supply pins on the level's top power layer, where the chip meets them
set top_layer [lindex [dict get $tech(layers,$level) power] end]
foreach {supply type} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $supply]
    set shapes 0
    if {$term ne "NULL"} {
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                if {[[$shape getTechLayer] getName] eq $top_layer} {
                    incr shapes
                }
            }
        }
    }
    set use [expr {$term eq "NULL" ? "missing" : [$term getSigType]}]
    item "$supply pin" "$use, $shapes shapes on $top_layer"
    require [expr {$use eq $type && $shapes > 0}] "$supply is $use with $shapes shapes on $top_layer"
}

# Every obstruction must lie inside the outline, the notch of an L included.
# The abstract bloats them by the rails' half width beyond the edge, so each
# box is shrunk by 50 nm before its corners are tested.
set obstructions [$master getObstructions]
set outside 0
foreach box $obstructions {
    set x1 [expr {[$box xMin] + 50}]
    set y1 [expr {[$box yMin] + 50}]
    set x2 [expr {[$box xMax] - 50}]
    set y2 [expr {[$box yMax] - 50}]
    if {![inside_die $x1 $y1] || ![inside_die $x1 $y2] || ![inside_die $x2 $y1] || ![inside_die $x2 $y2]} {
        incr outside
    }
}
item "abstract obstructions" "[llength $obstructions], $outside outside the outline"
require [expr {[llength $obstructions] > 0 && $outside == 0}] "$outside of [llength $obstructions] obstructions reach outside the outline"

# --------------------------------------------------------------------------
# Timing models
# --------------------------------------------------------------------------

foreach corner {SS TT FF} {
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    set lib_pins {}
    if {$cell ne ""} {
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    }
    item "${level}_$corner.lib pins" "[llength $lib_pins] of cell ${level}_$corner/$level"
    require [expr {$lib_pins eq $lef_pins}] "the pins of ${level}_$corner.lib differ from the abstract's"
}

end_section
