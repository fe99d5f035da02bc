# ==========================================================================
# eco.tcl : job register lock carried into the released top
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl
source tools/top_hooks.tcl
source tools/eco_hooks.tcl

set released $::env(RELEASED_DIR)
set folder $build/fitzroy/final
file mkdir $folder
set rules $tech(platform)/rcx_patterns.rules

# --------------------------------------------------------------------------
# Released top, slow and fast corners, extracted
# --------------------------------------------------------------------------

define_corners slow fast
read_db $released/fitzroy/final/fitzroy.odb
foreach {corner library} {slow SS fast FF} {
    foreach lib [concat $tech(cells,$library) $tech(macro_libs) $build/lane/views/lane_$library.lib] {
        read_liberty -corner $corner $lib
    }
}
set ::clock_tree_built 1
read_sdc constraints/fitzroy_func.sdc
set_propagated_clock [all_clocks]
set_wires fitzroy
read_spef $released/fitzroy/final/fitzroy.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Fill is removed and put back, so the report counts it apart.
proc logic_masters {} {
    global tech
    set masters [dict create]
    dict for {name master} [instance_masters] {
        if {$master ni $tech(fill_cells)} {
            dict set masters $name $master
        }
    }
    return $masters
}

set masters_before [logic_masters]
set before [eco_figures]
drt::check_drc -output_file $folder/drc_before.rpt
set markers_before [count_markers $folder/drc_before.rpt]
set antennas_before [check_antennas]

# --------------------------------------------------------------------------
# Cone edits
# --------------------------------------------------------------------------

source $build/fitzroy/cones/patch.tcl

reserve_routing_tracks fitzroy
global_route -start_incremental
remove_fillers

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# Old cells of the replaced cones
set emptied {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name of the old cone is not in the database"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend emptied $net
        }
    }
    odb::dbInst_destroy $inst
}

# New cells, wired to the new nets and to the nets that they share
set created {}
foreach cell $eco_added {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        $iterm connect [eco_net $net_name]
    }
    lappend created $inst
}

# Register inputs moved to the new cones
foreach move $eco_reconnect {
    lassign $move name pin old_net new_net
    set iterm [[$block findInst $name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "eco: $name/$pin is on [[$iterm getNet] getName], not on $old_net"
    }
    $iterm disconnect
    $iterm connect [eco_net $new_net]
    lappend emptied [$block findNet $old_net]
}

# Nets left with no pin lose their wires too.
set dropped 0
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "eco: [llength $eco_removed] cells removed, [llength $created] added, [llength $eco_reconnect] register inputs moved, $dropped nets dropped"

# --------------------------------------------------------------------------
# Placement next to the loads
# --------------------------------------------------------------------------

# Unchanged cells stay where they are.
set unchanged {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend unchanged $inst
    }
}

# Cells come in the order of the cone's walk from the registers, so each
# cell's loads are placed before it. A cell starts at the mean of its
# placed loads and drivers, and the legalizer moves only the new cells.
proc pin_places {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE" && [$other_inst getPlacementStatus] ne "UNPLACED"} {
                lappend places [$other_inst getLocation]
            }
        }
    }
    return $places
}

foreach inst $created {
    set places [pin_places $inst]
    if {[llength $places] == 0} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    set x 0
    set y 0
    foreach place $places {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
}

global_connect
detailed_placement
check_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

# Every net that gained or lost a pin is routed again from scratch.
set touched {}
foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [$iterm getNet]
        }
    }
}
foreach net [lsort -unique $emptied] {
    if {![catch {$net getName}]} {
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
set rerouted {}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $folder/congestion.rpt
repair_antennas -jumper_only

lassign [split [dict get $tech(layers,fitzroy) signal] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $folder/route_drc.rpt -verbose 1

# --------------------------------------------------------------------------
# Repair of the new cones
# --------------------------------------------------------------------------

# The new cones come with the drives that synthesis gave them, which are
# too weak for some of their routed loads. Repair on the extracted wires
# adds buffers and sizes new cells, and leaves every unchanged cell as it
# is.
extract_with_faults $rules
foreach inst $unchanged {
    $inst setDoNotTouch 1
}
repair_on_routes $tech(margin,eco) $tech(hold_margin,eco) [list -ext_model_file $rules -allow_connection_faults]
foreach inst $unchanged {
    $inst setDoNotTouch 0
}

# --------------------------------------------------------------------------
# Fill, checks and extraction
# --------------------------------------------------------------------------

filler_placement $tech(fill_cells)
global_connect
check_placement

drt::check_drc -output_file $folder/drc.rpt
set markers [count_markers $folder/drc.rpt]
set antennas [check_antennas]

write_db $folder/fitzroy.odb
write_def $folder/fitzroy.def
write_verilog -remove_cells [concat $tech(tap_cell) $tech(fill_cells)] $folder/fitzroy.v
write_sdc $folder/fitzroy.sdc

extract_with_faults $rules
write_spef $folder/fitzroy.spef
read_spef $folder/fitzroy.spef

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set after [eco_figures]
set changed [write_eco_report $folder/eco.rpt $before $after $masters_before [logic_masters] \
    [dict create router_violations_before $markers_before router_violations $markers \
         antenna_violations_before $antennas_before antenna_violations $antennas \
         nets_rerouted [llength $rerouted]]]
set channel [open $folder/eco.rpt a]
foreach name [lsort $rerouted] {
    puts $channel "rerouted $name"
}
close $channel
puts "eco: $changed instances changed, [llength $rerouted] nets rerouted, $markers router markers, $antennas antenna violations"

report_placed fitzroy final
set summary [open $folder/summary.rpt a]
puts $summary [format "%-28s %d" instances_changed $changed]
puts $summary [format "%-28s %d" nets_rerouted [llength $rerouted]]
puts $summary [format "%-28s %d" router_violations $markers]
foreach corner {slow fast} {
    puts $summary [format "%-28s %.1f" setup_worst_slack_ps_$corner [worst_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" setup_tns_ps_$corner [total_negative_slack -max -corner $corner]]
    puts $summary [format "%-28s %.1f" hold_worst_slack_ps_$corner [worst_slack -min -corner $corner]]
}
puts $summary [format "%-28s %d" antenna_violations $antennas]
close $summary
