# ==========================================================================
# views.tcl : routed top abstract and timing view of one corner
# ==========================================================================

source flow/lib/setup.tcl

# One corner a session, as for the lane, and the constraints without the
# driving cell. Each lane is timed by its own view of the same corner.
set corner $::env(CORNER)
read_db $build/fitzroy/final/fitzroy.odb
read_libs $corner $build/lane/views/lane_$corner.lib
set ::clock_tree_built 1
read_sdc $build/fitzroy/views/fitzroy_views.sdc
set_propagated_clock [all_clocks]
set_wires fitzroy
read_spef $build/fitzroy/final/fitzroy.spef

write_timing_model -library_name fitzroy_$corner -cell_name fitzroy $build/fitzroy/views/fitzroy_$corner.lib

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

if {$corner eq "SS"} {
    # The abstract's obstructions cover the whole bounding box on every
    # layer. Each is cut to the L of the outline, so that the notch stays
    # free for the DMA engine that fills it.
    set lef $build/fitzroy/views/fitzroy.lef
    write_abstract_lef -bloat_occupied_layers $lef.whole

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
    }
    set east  [tcl::mathfunc::max {*}$xs]
    set north [tcl::mathfunc::max {*}$ys]
    set inner {}
    foreach x $xs y $ys {
        if {$x != $east && $y != $north && $x > 0 && $y > 0} {
            lappend inner $x $y
        }
        if {$x == $east && $y == $north} {
            set inner {}
            break
        }
    }
    if {[llength $xs] != 6 || [llength $inner] != 2} {
        error "the outline is not an L with its notch at the north-east: $xs / $ys"
    }
    lassign $inner inner_x inner_y

    # The notch's pins end short of its edges, so each pin layer also keeps
    # a free strip from the pins to the edge along the pins' stretch, where
    # the chip's wires come in. The strip is as deep as the gap to the edge
    # and reaches one wide-metal spacing (0.072 um) past the outer pins.
    set spacing 0.072
    foreach {edge pattern} {west bits_out_* south bits_in_*} {
        set low  {}
        set high {}
        set gap  {}
        foreach port [$block getBTerms] {
            if {![string match $pattern [$port getName]]} {
                continue
            }
            foreach pin [$port getBPins] {
                set box [$pin getBBox]
                foreach shape [$pin getBoxes] {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$edge eq "west"} {
                    lappend low  [expr {[$box yMin] / double($dbu)}]
                    lappend high [expr {[$box yMax] / double($dbu)}]
                    lappend gap  [expr {$inner_x - [$box xMax] / double($dbu)}]
                } else {
                    lappend low  [expr {[$box xMin] / double($dbu)}]
                    lappend high [expr {[$box xMax] / double($dbu)}]
                    lappend gap  [expr {$inner_y - [$box yMax] / double($dbu)}]
                }
            }
        }
        if {![llength $low]} {
            error "no $pattern pin on the notch's $edge edge"
        }
        set strip($edge) [list $layer [expr {[tcl::mathfunc::min {*}$low] - $spacing}] \
            [expr {[tcl::mathfunc::max {*}$high] + $spacing}] [tcl::mathfunc::max {*}$gap]]
    }

    set input  [open $lef.whole]
    set output [open $lef w]
    set cut 0
    set layer ""
    while {[gets $input line] >= 0} {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && $x1 <= 0 && $x2 >= $east && $y2 >= $north} {
            set rects [list [list $x1 $y1 $inner_x $y2] [list $inner_x $y1 $x2 $inner_y]]
            lassign $strip(west) west_layer west_low west_high west_gap
            if {$layer eq $west_layer} {
                set rects [list \
                    [list $x1 $y1 [expr {$inner_x - $west_gap}] $y2] \
                    [list [expr {$inner_x - $west_gap}] $y1 $inner_x $west_low] \
                    [list [expr {$inner_x - $west_gap}] $west_high $inner_x $y2] \
                    [list $inner_x $y1 $x2 $inner_y]]
            }
            lassign $strip(south) south_layer south_low south_high south_gap
            if {$layer eq $south_layer} {
                set rects [list \
                    [list $x1 $y1 $inner_x $y2] \
                    [list $inner_x $y1 $x2 [expr {$inner_y - $south_gap}]] \
                    [list $inner_x [expr {$inner_y - $south_gap}] $south_low $inner_y] \
                    [list $south_high [expr {$inner_y - $south_gap}] $x2 $inner_y]]
            }
            foreach rect $rects {
                puts $output [format "%sRECT  %g %g %g %g ;" $indent {*}$rect]
            }
            incr cut
            continue
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $lef.whole
    if {$cut == 0} {
        error "no obstruction of the whole bounding box was found in $lef"
    }
    puts "cut $cut obstructions to the outline at the notch ($inner_x, $inner_y)"
}
