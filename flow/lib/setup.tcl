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

# A grade's settings of a level override the technology set-up's.
proc grade_settings {level} {
    global tech
    if {[info exists tech(grade)]} {
        uplevel #0 [list source flow/grade_$tech(grade)/$level.tcl]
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
    grade_settings $level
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
