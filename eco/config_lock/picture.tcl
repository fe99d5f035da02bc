# ==========================================================================
# picture.tcl : the ECO's cells and wires in the register block
# ==========================================================================

source $::env(BUILD_DIR)/tech/tech.tcl

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Cells alone, since the wires hide them at this scale
foreach group {Power Ground Signal Clock} {
    gui::set_display_controls "Nets/$group" visible false
}

# New cells highlighted, in a window round them. They are the cells that
# the ECO report lists as added.
set channel [open $::env(REPORT)]
set added {}
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
        lappend added [lindex $line 1]
    }
}
close $channel

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name of the ECO report is not in the DEF"
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    select -type Inst -name $name -highlight 0
}
if {![llength $xs]} {
    error "the ECO report lists no added cell"
}

set margin [expr {5.0 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
               [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]
lassign $area x1 y1 x2 y2
save_image -area $area -resolution [expr {max($x2 - $x1, $y2 - $y1) / 1200.0}] $::env(PNG)
