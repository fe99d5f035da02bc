# ==========================================================================
# setup.tcl : views, wires and cell lists for every layout step
# ==========================================================================

set build $::env(BUILD_DIR)
source $build/tech/tech.tcl
set_thread_count 8

# --------------------------------------------------------------------------
# Clock grade
# --------------------------------------------------------------------------

# A grade's technology set-up names its grade. Its function-mode constraints
# stand beside the 800 MHz ones, and shift mode is the same at every grade.
proc constraints_file {level mode} {
    global tech
    if {$mode eq "func" && [info exists tech(grade)]} {
        return constraints/${level}_$tech(grade)_func.sdc
    }
    return constraints/${level}_$mode.sdc
}

# A grade's or a build variant's settings of a level override the
# technology set-up's. The hold-repair recovery is such a variant of
# release 1.1 at 800 MHz.
proc level_settings {level} {
    global tech
    if {[info exists tech(grade)]} {
        uplevel #0 [list source flow/grade_$tech(grade)/$level.tcl]
    }
    if {[info exists tech(variant)]} {
        uplevel #0 [list source flow/$tech(variant)/$level.tcl]
    }
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

proc read_lefs {{block_lefs {}}} {
    global tech
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $block_lefs] {
        read_lef $lef
    }
}

# Cells first, since the first library sets the units (ps, fF).
proc read_libs {corner {block_libs {}}} {
    global tech
    foreach lib [concat $tech(cells,$corner) $tech(macro_libs) $block_libs] {
        read_liberty $lib
    }
}

# --------------------------------------------------------------------------
# Wires, layers and cells of a level
# --------------------------------------------------------------------------

proc set_wires {level} {
    global tech
    level_settings $level
    foreach {layer values} $tech(layer_rc) {
        lassign $values resistance capacitance
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach {via resistance} $tech(via_rc) {
        set_layer_rc -via $via -resistance $resistance
    }
    lassign $tech(wire_signal) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    set_wire_rc -clock -layer $tech(wire_clock_layer)

    set layers $tech(layers,$level)
    set_routing_layers -signal [dict get $layers signal] -clock [dict get $layers clock]
    set_dont_use $tech(dont_use)
}

# --------------------------------------------------------------------------
# Global routing reserve
# --------------------------------------------------------------------------

# Pin access crowds the lower layers, so they keep more spare tracks for
# the detailed router. The top's rows are about a third full, so it needs
# less than the lane. At the lane's values two gcell edges at the mouth of
# the top's west spine had more wires than tracks; at the top's, one edge
# at most has, below lane 1's south-east corner, and the detailed router
# clears it. The clock tree's trial route and the routing step both take
# these values.
proc reserve_routing_tracks {level} {
    set reserve [dict get {
        lane    {M2 0.45 M3 0.35 M4-M6 0.20}
        fitzroy {M2 0.30 M3 0.20 M4-M7 0.10}
    } $level]
    foreach {layers share} $reserve {
        set_global_routing_layer_adjustment $layers $share
    }
}

# --------------------------------------------------------------------------
# A saved stage, opened for the next one
# --------------------------------------------------------------------------

proc open_stage {level stage {block_libs {}}} {
    global build
    read_db $build/$level/$stage/$level.odb
    read_libs SS $block_libs
    read_sdc [constraints_file $level func]
    set_wires $level
}

proc save_stage {level stage} {
    global build
    set folder $build/$level/$stage
    file mkdir $folder
    write_db $folder/$level.odb
    write_def $folder/$level.def
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Whether a point (in database units) lies inside the die, which may be an
# L-shaped polygon.
proc inside_die {x y} {
    set corners [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set in 0
    set count [llength $corners]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $corners $i] x1 y1
        lassign [lindex $corners [expr {($i + 1) % $count}]] x2 y2
        if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
            set in [expr {!$in}]
        }
    }
    return $in
}

# --------------------------------------------------------------------------
# Pins of a released floorplan
# --------------------------------------------------------------------------

# Every signal pin takes the layer, shape and place that the PINS section of
# a released DEF gives it, and every signal port must have one there.
proc copy_pin_places {def} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set channel [open $def]
    set inside 0
    set placed {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$block getDbUnitsPerMicron]} {
            error "$def: $units units per um, the design has [$block getDbUnitsPerMicron]"
        }
        if {[regexp {^PINS } $line]} {
            set inside 1
        } elseif {!$inside} {
            continue
        } elseif {[regexp {^END PINS} $line]} {
            break
        } elseif {[regexp {^\s*- (\S+) } $line -> name]} {
            set shape {}
        } elseif {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set shape [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || $orient ne "N" || [llength $shape] != 5} {
                error "$def: pin $name is not a single shape of a port of this design"
            }
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
            lassign $shape layer x1 y1 x2 y2
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
            $pin setPlacementStatus FIRM
            lappend placed $name
        }
    }
    close $channel
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
            error "$def: no pin for port [$bterm getName]"
        }
    }
    return [llength $placed]
}

