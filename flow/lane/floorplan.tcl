# ==========================================================================
# floorplan.tcl : lane outline, macros, pins, taps and scan flops
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_lefs
read_libs SS
read_verilog $build/lane/synth/lane.v
link_design lane
read_sdc [constraints_file lane func]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The cells and the six macros fill 54% of the core. Its sides keep the
# plan's 140 by 77 um proportion, so the top's arrangement of four lanes
# holds. The width is rounded to whole sites and the height to 8 rows
# (2.16 um), on which the M4 tracks and the rows meet, so the top can place
# the lane with its pins on the top's tracks.
set utilization 0.54
set aspect      [expr {77.0 / 140.0}]
set row_height  0.270
set row_step    8
set site_width  0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows  [expr {$row_step * int(ceil(sqrt($core_area * $aspect) / ($row_step * $row_height)))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set width  [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]

# A grade or a build variant keeps the released outline, which its
# settings give, since the top's floorplan and the chip's are built round
# it.
level_settings lane
if {[info exists lane_outline]} {
    lassign $lane_outline width height
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $tech(site)
source $tech(platform)/openRoad/make_tracks.tcl
set_wires lane

file mkdir $build/lane/floorplan
set outline [open $build/lane/floorplan/outline.rpt w]
puts $outline [format "cell_area   %10.1f um2" $cell_area]
puts $outline [format "macro_area  %10.1f um2" $macro_area]
puts $outline [format "width       %10.3f um" $width]
puts $outline [format "height      %10.3f um" $height]
puts $outline [format "utilization %10.3f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $outline

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# Data flow runs anticlockwise round the block, in along the north edge
# (input FIFO, decode table, ratios), down the west edge (histogram) and out
# along the south edge (encode table, output FIFO). R0 faces a macro's pins
# west and MY east, each towards the logic that uses them. The histogram and
# the encode table face each other across one channel.
set channel   14.0
set histogram 0.0
set encode    [expr {$histogram + 16.72 + $channel}]
set decode    [expr {$encode + 16.72 + $channel}]
set fifos     [expr {$decode + 16.72 + 2 * $channel}]
set macros [list \
    ratios    fakeram7_64x28    *ratios*    [list 0.0        [expr {$height - 6.0}]]  MY \
    histogram fakeram_256x64    *histogram* [list $histogram 0.0]                     MY \
    encode    fakeram_256x64    *encoder*   [list $encode    0.0]                     R0 \
    decode    fakeram7_128x64   *decoder*   [list $decode    [expr {$height - 21.6}]] MY \
    input     fakeregfile_64x64 *infifo*    [list $fifos     [expr {$height - 28.0}]] R0 \
    output    fakeregfile_64x64 *outfifo*   [list $fifos     0.0]                     R0 \
]

foreach {role master pattern location orientation} $macros {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "the $role macro: [llength $found] instances of $master match $pattern"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location $location -orientation $orientation
    [lindex $found 0] setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The interface faces the top on the east edge. The scan pins stand on the
# west edge in pairs (scan_in and scan_out of one chain side by side) in
# index order, where the top's scan ports meet them. Macros block M4 along
# most of the west edge, so the pairs gather in the gap between them.
set scan {}
for {set chain 0} {$chain < 32} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $scan -region left:* -group -order

set interface {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {$name ni $scan && [$port getSigType] eq "SIGNAL"} {
        lappend interface $name
    }
}
set_io_pin_constraint -pin_names $interface -region right:*
place_pins -hor_layers M4 -ver_layers M5

# A grade keeps the released pins, from the floorplan that its settings
# name, so that the block drops into the released floorplan around it.
if {[info exists released_pins]} {
    puts "pins as released: [copy_pin_places $released_pins]"
} elseif {[info exists tech(grade)] || [info exists tech(variant)]} {
    error "the floorplan of a grade or variant needs RELEASED_BUILD, the released build folder"
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x 2 -halo_width_y 2

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

save_stage lane floorplan
