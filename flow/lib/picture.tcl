# ==========================================================================
# picture.tcl : layout picture of a placed level from its DEF
# ==========================================================================

source $::env(BUILD_DIR)/tech/tech.tcl

read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs) $::env(BLOCK_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Supply straps hidden, so the cells and macros show.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# At the top the cells are too small to draw at this scale, so their
# placement density is shown instead.
if {[info exists ::env(DENSITY)] && $::env(DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}

# About 1,200 pixels along the longer side. The area is given, since the
# default view of an L-shaped die writes no image.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
save_image -area [list 0 0 $width $height] -resolution [expr {max($width, $height) / 1200.0}] $::env(PNG)
