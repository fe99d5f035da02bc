# ==========================================================================
# tech.tcl : ASAP7 technology set-up built from the installed kit
# ==========================================================================

set output   [lindex $argv 0]
set grade    [lindex $argv 1]
set variant  [lindex $argv 2]
set platform $env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

# --------------------------------------------------------------------------
# Threshold flavours and corners
# --------------------------------------------------------------------------

# LVT and RVT only at 800 MHz, so the SLVT share of cells is zero at both
# levels. The 900 MHz grade admits SLVT for data paths, and its clock nets
# keep the cells of the 800 MHz lists.
set flavours {L R}
set clock_flavours {L R}
if {$grade eq "900"} {
    lappend flavours SL
} elseif {$grade ne ""} {
    error "no clock grade $grade"
}
if {$variant ni {"" recovery}} {
    error "no build variant $variant"
}
set corners  {SS TT FF}
set families {INVBUF SIMPLE AO OA SEQ}

# Macros of this design, with typical views only
set macros {
    fakeregfile_64x64
    fakeram7_128x64
    fakeram7_64x28
    fakeram_256x64
    fakeram_256x128
}

proc cell_library {family flavour corner} {
    global libdir
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    set found [glob -nocomplain $libdir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] == 0} {
        error "no $family $vt $corner library in $libdir"
    }
    # The kit ships a second, newer SIMPLE RVT FF file. The original date
    # matches the other views.
    return [lindex [lsort $found] 0]
}

proc cell_names {file} {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
        set text [zlib gunzip $text]
    }
    set names {}
    foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text] {
        lappend names $name
    }
    return $names
}

# Drive strength from the kit's suffix (x4 is 4, x1p5 is 1.5, xp33 is 0.33)
proc drive_of {cell} {
    if {![regexp {x(\d*)p?(\d*)[A-Za-z]*_ASAP7} $cell -> whole fraction]} {
        return 0
    }
    if {$whole eq ""} {
        return [expr {double("0.$fraction")}]
    }
    if {$fraction eq ""} {
        return [expr {double($whole)}]
    }
    return [expr {double("$whole.$fraction")}]
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

set settings {}
proc setting {name value} {
    global settings
    append settings [format "set tech(%-16s %s\n" "$name)" [list $value]]
}

setting platform $platform
setting site     asap7sc7p5t
setting tech_lef $platform/lef/asap7_tech_1x_201209.lef

set cell_lefs {}
foreach flavour $flavours {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
setting cell_lefs  $cell_lefs
setting cell_gds   [lmap flavour $flavours { string cat $platform/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
setting macro_lefs [lmap macro $macros { string cat $platform/lef/$macro.lef }]

foreach corner $corners {
    set files {}
    foreach family $families {
        foreach flavour $flavours {
            lappend files [cell_library $family $flavour $corner]
        }
    }
    setting cells,$corner $files
}
setting macro_libs [lmap macro $macros { string cat $libdir/$macro.lib }]

# --------------------------------------------------------------------------
# Cell lists
# --------------------------------------------------------------------------

set all {}
foreach family $families {
    foreach flavour $flavours {
        lappend all {*}[cell_names [cell_library $family $flavour SS]]
    }
}
set all [lsort -unique $all]

set weakest {}
set delays {}
set clock_only {}
set unfit_registers {}
set scan_registers {}
set clock_buffers {}
set clock_inverters {}
set clock_gates {}

foreach cell $all {
    set drive [drive_of $cell]
    set clock_flavour [expr {[regsub {.*_} $cell {}] in $clock_flavours}]
    switch -glob -- $cell {
        HB* {
            lappend delays $cell
        }
        CKINVDC* {
            lappend clock_only $cell
            if {$clock_flavour} {
                lappend clock_inverters $cell
            }
        }
        ICG* {
            lappend clock_only $cell
            if {$clock_flavour} {
                lappend clock_gates $cell
            }
        }
        BUF* {
            if {$drive >= 4 && $clock_flavour} {
                lappend clock_buffers $cell
            }
        }
        SDFH* {
            lappend scan_registers $cell
        }
        DFFHQx* - DFFL* - SDFL* - DFFASR* - DHL* - DLL* {
            lappend unfit_registers $cell
        }
    }
    if {$drive > 0 && $drive < 0.5} {
        lappend weakest $cell
    }
}

# Drives under x0.5 (xp2, xp25, xp33) and the delay cells are withheld
# from data paths.
setting weakest $weakest
setting delay_cells $delays

# Clock nets take only these.
setting clock_buffers $clock_buffers
setting clock_inverters $clock_inverters
setting clock_gates $clock_gates

# DFFHQx4 has no scan twin, and falling-edge, asynchronous and latch cells
# have no place in this design.
setting unfit_registers $unfit_registers
setting scan_registers $scan_registers

setting dont_use [concat $weakest $delays $clock_only $unfit_registers]

# Synthesis also leaves scan flops to the swap after the floorplan.
setting dont_use_synth [concat $weakest $delays $clock_only $unfit_registers $scan_registers]

setting tap_cell TAPCELL_ASAP7_75t_[lindex $flavours 0]
setting tie_high [list TIEHIx1_ASAP7_75t_[lindex $flavours 0] H]
setting tie_low  [list TIELOx1_ASAP7_75t_[lindex $flavours 0] L]

# A gap takes a filler of its neighbours' flavour, so each flavour has its own.
set fill_cells {}
foreach flavour $flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
setting fill_cells $fill_cells

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

# The lane routes on M1 to M6 and the top on M1 to M7. M1 holds the cells'
# pins and rails, so signal routing starts at M2. M8 and M9 carry power only.
setting layers,lane    {signal M2-M6 clock M4-M6 power {M1 M2 M5 M6}}
setting layers,fitzroy {signal M2-M7 clock M4-M7 power {M1 M2 M5 M6 M7 M8 M9}}

# --------------------------------------------------------------------------
# Per-layer R and C
# --------------------------------------------------------------------------

# Fitted to extraction of both levels by make fit-rc, which rewrites
# layer_rc.tcl after a layout change. It must name every layer and via up to
# M7 and V8, and the placement wire.
set fitted [file join [file dirname [info script]] layer_rc.tcl]
if {![file exists $fitted]} {
    error "missing $fitted, which make fit-rc writes"
}
set rc {}
set vias {}
set wire {}
set channel [open $fitted]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)$} $line -> layer resistance capacitance]} {
        dict set rc $layer [list $resistance $capacitance]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)$} $line -> via resistance]} {
        dict set vias $via $resistance
    } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $line -> resistance capacitance]} {
        set wire [list $resistance $capacitance]
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
        error "$fitted:$number: unreadable line: $line"
    }
}
close $channel

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $rc $layer]} {
        error "$fitted: no values for $layer"
    }
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    if {![dict exists $vias $via]} {
        error "$fitted: no resistance for $via"
    }
}
if {$wire eq ""} {
    error "$fitted: no placement wire"
}
foreach value [concat {*}[dict values $rc] [dict values $vias] $wire] {
    if {![string is double -strict $value] || $value < 0} {
        error "$fitted: $value is not a resistance or capacitance"
    }
}
setting wire_signal $wire

# M8 and M9 carry no signal, so the fit leaves them out, but drop analysis
# needs their resistance. These are the extraction rules' sheet values in
# kohm per um.
dict set rc M8 [list 8.4e-3 [lindex [dict get $rc M7] 1]]
dict set rc M9 [list 8.9e-3 [lindex [dict get $rc M7] 1]]
setting layer_rc $rc
setting via_rc   $vias

# The tree is routed from M4 up. The platform's clock wire (51 ohm per um)
# is far above M5's, about 20, so clocks are estimated on M5.
setting wire_clock_layer M5

# --------------------------------------------------------------------------
# Setup margins by stage
# --------------------------------------------------------------------------

# Each margin is what the next steps are expected to take from setup slack,
# so a stage repairs to it and is judged against it. The clock tree stage
# alone repairs to the global-route margin, since its own is negative.
#
# After placement the clock is still ideal. The tree brings skew and the
# slower edges of gated branches, and global routing brings detours.
setting margin,place 50
# After the tree the stage is judged on a trial global route and repaired
# to the global-route margin below. The setup repair after global routing
# then still raises the worst slack, although it meets its margin, by
# resizing along the worst paths: the routed slack came out 12 ps (lane,
# T7) to 34 ps (top, T7) above the post-CTS figure, and 25 and 30 ps in
# M3. The margin is that gain, so it is negative.
#
# At the 900 MHz grade the lane's worst paths after routing are its
# rd_rdata inputs, which gain a hold buffer at global routing and lose
# 14.8 ps, while the top's worst still gains 16.3 ps from repair (run G1).
# The grade's margin is their mean, rounded to 0.
if {$grade eq "900"} {
    setting margin,cts 0
} else {
    setting margin,cts -20
}
# After global routing, coupling and the extracted pin access are still
# unseen. Extraction moved setup by -3.2 and +1.7 ps from the fitted
# global-route estimate.
setting margin,grt 5
# After detailed routing, parasitics are extracted as sign-off extracts them.
setting margin,route 0
# The ECO repairs what extraction shows after routing, to the difference
# that sign-off's own extraction made: 3.6 ps less setup slack than the
# flow's at the top, and 5.9 ps more at the lane (M3).
setting margin,eco 5
# Fill changes no wire, so the final database is judged as the ECO's.
setting margin,final 0

# --------------------------------------------------------------------------
# Hold margins by stage
# --------------------------------------------------------------------------

# Hold is repaired at both corners to these slacks. Every scan hop is a
# hold path, and at FF about 1,500 of them lie within 10 ps of met after
# the tree, so each further ps of margin there costs some hundred buffers.
setting hold_margin,cts 10
# Extraction took 8 ps of hold slack from the global routes of the first
# route, and flat timing at the top finds 4 to 6 ps less than the lane
# alone.
setting hold_margin,grt 15
# Sign-off found 0.8 ps less hold slack at FF than the flow's extraction at
# the top, and 0.7 ps more at the lane (M3).
setting hold_margin,eco 2

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

if {$grade ne ""} {
    setting grade $grade
}
if {$variant ne ""} {
    setting variant $variant
}

file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel "# Generated by flow/tech/tech.tcl from $platform"
puts $channel $settings
close $channel
file rename -force $output.tmp $output
