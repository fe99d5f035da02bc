# ==========================================================================
# floorplan.tcl : top L outline, lanes, tile banks, pins and taps
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan.tcl

set lane_lef $build/lane/views/lane.lef
set lane_lib $build/lane/views/lane_SS.lib

read_lefs $lane_lef
read_libs SS $lane_lib
read_verilog $build/fitzroy/synth/fitzroy.v
link_design fitzroy
read_sdc [constraints_file fitzroy func]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} {
    global dbu
    expr {$value / double($dbu)}
}

# Instances of a master, in the order of their names.
proc instances_of {master} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc one_instance {master pattern} {
    set found {}
    foreach inst [instances_of $master] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    lindex $found 0
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Lanes 0 and 1 stand on the west side, lanes 2 and 3 on the south-east,
# round the hub at the bend. The PCIe DMA engine fills the notch at the
# north-east. Sizes follow the lane's abstract. Every y is a multiple of
# 2.16 um (8 rows), on which rows and M4 tracks meet, so the lanes' pins
# land on the top's tracks. The channels between lanes are 10.8 um, inside
# the 12 um allowed. The outer edges keep a strip for the top's scan ports
# beside the lanes' scan pins. The hub is at least as tall as
# the two rows of tile banks with a channel between them. Where that is
# more than lanes 2 and 3 need, the south spine grows.
#
# The strip on each outer edge is 4.32 um wide, because the macros' 2 um
# tap halo leaves rows only in what lies beyond it, and those rows hold the
# buffers of the lanes' scan ports.
set lane_master [$db findMaster lane]
set lane_width  [micron [$lane_master getWidth]]
set lane_height [micron [$lane_master getHeight]]

set channel 10.80
set spine   31.968
set strip   4.32
set grid    2.16
set bank_height 84.0

set hub_width  [expr {$strip + $lane_width + $spine}]
set hub_height [expr {max(2 * $lane_height + 2 * $channel, 2 * $bank_height + $channel)}]
set hub_height [expr {$grid * ceil($hub_height / $grid - 1e-6)}]
set die_width  [expr {$hub_width + $lane_width + $strip}]
set die_height [expr {$hub_height + 2 * $lane_height + $channel}]

set outline [list \
    0          0 \
    $die_width 0 \
    $die_width $hub_height \
    $hub_width $hub_height \
    $hub_width $die_height \
    0          $die_height]
# The rows under the notch stop two rows short of its south edge, because
# pdngen leaves a rail on the inner edge of the outline without vias. Beside
# the notch's west edge they stop two sites short, because the router keeps
# the notch as an obstruction and the rails' ends need their end-of-line
# keep-out (0.025 um on M2) clear of it.
set rail_setback 0.108
set core [list \
    0          0 \
    $die_width 0 \
    $die_width [expr {$hub_height - 0.54}] \
    [expr {$hub_width - $rail_setback}] [expr {$hub_height - 0.54}] \
    [expr {$hub_width - $rail_setback}] $die_height \
    0          $die_height]
initialize_floorplan -die_area $outline -core_area $core -site $tech(site)
source $tech(platform)/openRoad/make_tracks.tcl
set_wires fitzroy

# --------------------------------------------------------------------------
# Lanes
# --------------------------------------------------------------------------

# Lanes 0 and 1 face their interface pins east into the west spine. Lanes 2
# and 3 are mirrored, so theirs face west into the hub.
set lanes [list \
    0 [list $strip                     [expr {$hub_height + $lane_height + $channel}]] R0 \
    1 [list $strip                     $hub_height]                                   R0 \
    2 [list $hub_width                 0.0]                                           MY \
    3 [list $hub_width                 [expr {$lane_height + $channel}]]              MY \
]
foreach {index location orientation} $lanes {
    set inst [one_instance lane *lane$index]
    place_macro -macro_name [$inst getName] -location $location -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Tile banks, bitmap bank and scratch
# --------------------------------------------------------------------------

# Eight tile banks in two rows of four on the hub's west side, in facing
# pairs (MY then R0) whose pins share a 12 um channel. The pairs stand back
# to back. The coefficient pins keep a 12 um strip along the west edge.
# The scratch and the bitmap bank end the two rows, facing east into the
# middle of the hub, where the crossbar and the table builder sit.
set bank_width  16.72
set pair_gap    12.0
set back_gap    4.0
set west_strip  12.0

set columns [list \
    $west_strip MY \
    [expr {$west_strip + $bank_width + $pair_gap}] R0 \
    [expr {$west_strip + 2 * $bank_width + $pair_gap + $back_gap}] MY \
    [expr {$west_strip + 3 * $bank_width + 2 * $pair_gap + $back_gap}] R0 \
]
set banks [instances_of fakeram_256x128]
if {[llength $banks] != 8} {
    error "[llength $banks] tile banks found, 8 expected"
}
foreach row {0 1} y [list 0.0 [expr {$hub_height - $bank_height}]] {
    foreach {x orientation} $columns {
        set inst [lindex $banks 0]
        set banks [lrange $banks 1 end]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        $inst setPlacementStatus FIRM
    }
}

set table_x [expr {$west_strip + 4 * $bank_width + 2 * $pair_gap + $back_gap + $pair_gap}]
foreach {role pattern y} [list \
    scratch *builder* 0.0 \
    bitmap  *bitmap*  [expr {$hub_height - 42.0}] \
] {
    set inst [one_instance fakeram_256x64 $pattern]
    place_macro -macro_name [$inst getName] -location [list $table_x $y] -orientation MY
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The top's scan port of each lane chain stands on the die edge level with
# the lane's scan pin.
foreach inst [instances_of lane] {
    set east [expr {[$inst getOrient] eq "MY"}]
    foreach term [$inst getITerms] {
        set name [[$term getMTerm] getName]
        if {![string match scan_in* $name] && ![string match scan_out* $name]} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            continue
        }
        set port [lindex [$net getBTerms] 0]
        set box [$term getBBox]
        set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
        set x [expr {$east ? $die_width : 0.0}]
        place_pin -pin_name [$port getName] -layer M4 -location [list $x $y] -force_to_die_boundary
    }
}

# The compressed input stands on the notch's south edge and the compressed
# output on its west edge, both from the inner corner outwards, facing the
# DMA engine. Pins are four tracks apart. They are placed by their centres
# inside the outline, because forcing a pin to the boundary takes the edge
# of the bounding box, not of the notch. The router keeps the notch as an
# obstruction, which counts as wide metal, so each pin ends two tracks
# (0.096 um) short of the edge, clear of the 0.072 um that M4 and M5 ask
# between wide and narrow metal.
set compressed_in  {}
set compressed_out {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[string match bits_in_* $name]} {
        lappend compressed_in $name
    } elseif {[string match bits_out_* $name]} {
        lappend compressed_out $name
    }
}
set track  0.048
set offset 0.012
set step   [expr {4 * $track}]
set reach  [expr {0.042 + 0.096}]

set x [expr {$offset + $track * ceil(($hub_width + 1.0 - $offset) / $track)}]
foreach name [lsort -dictionary $compressed_in] {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$hub_height - $reach}]]
    set x [expr {$x + $step}]
}
set y [expr {$offset + $track * ceil(($hub_height + 1.0 - $offset) / $track)}]
foreach name [lsort -dictionary $compressed_out] {
    place_pin -pin_name $name -layer M4 -location [list [expr {$hub_width - $reach}] $y]
    set y [expr {$y + $step}]
}

# The coefficient streams face the memory fabric on the hub's west edge.
# AXI4-Lite, the interrupt, clocks, resets and the top's own test ports
# stand on the hub's south edge.
set coefficient {}
set south {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[llength [$port getBPins]] || [$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match coef_* $name]} {
        lappend coefficient $name
    } else {
        lappend south $name
    }
}
# The power grid has straps on M5, M6 and M7 but none on M3 or M4, so the
# pins keep to those two layers. Its vias from the M2 rails up to each pair
# of M5 straps (5.4 um apart, from 0.3 um) leave M3 pads on the bottom rail,
# which the south pins avoid.
set_io_pin_constraint -pin_names $coefficient -region left:0-$hub_height
set_io_pin_constraint -pin_names $south -region bottom:0-$hub_width
set keep_out {}
for {set x 0.3} {$x < $hub_width} {set x [expr {$x + 5.4}]} {
    lappend keep_out -exclude [format "bottom:%.3f-%.3f" [expr {$x - 0.2}] [expr {$x + 0.4}]]
}
place_pins -hor_layers {M4} -ver_layers {M3} {*}$keep_out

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

# --------------------------------------------------------------------------
# Outline report
# --------------------------------------------------------------------------

file mkdir $build/fitzroy/floorplan
set report [open $build/fitzroy/floorplan/outline.rpt w]
puts $report [format "%-12s %10.3f um" lane_width $lane_width]
puts $report [format "%-12s %10.3f um" lane_height $lane_height]
puts $report [format "%-12s %10.3f um" hub_width $hub_width]
puts $report [format "%-12s %10.3f um" hub_height $hub_height]
puts $report [format "%-12s %10.3f um" die_width $die_width]
puts $report [format "%-12s %10.3f um" die_height $die_height]
puts $report [format "%-12s %10.3f um" channel $channel]
close $report

save_stage fitzroy floorplan
