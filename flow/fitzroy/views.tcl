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

    set input  [open $lef.whole]
    set output [open $lef w]
    set cut 0
    while {[gets $input line] >= 0} {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
            && $x1 <= 0 && $x2 >= $east && $y2 >= $north} {
            puts $output [format "%sRECT  %g %g %g %g ;" $indent $x1 $y1 $inner_x $y2]
            puts $output [format "%sRECT  %g %g %g %g ;" $indent $inner_x $y1 $x2 $inner_y]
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
