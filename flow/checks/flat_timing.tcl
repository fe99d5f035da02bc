# ==========================================================================
# flat_timing.tcl : whole-block timing of one mode and corner
# ==========================================================================

source flow/lib/setup.tcl
set_thread_count 4

# One corner a session, since with several loaded a clock's latency mixes
# them and fast-corner hold is judged against slow-corner arrivals.
set mode   $::env(MODE)
set corner $::env(CORNER)
set lanes  {u_lane0 u_lane1 u_lane2 u_lane3}

set top_netlist  $::env(FLAT_TOP_V)
set lane_netlist $::env(FLAT_LANE_V)
set top_spef     $::env(FLAT_TOP_SPEF)
set lane_spef    $::env(FLAT_LANE_SPEF)
set constraints  [constraints_file fitzroy $mode]
foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef $constraints] {
    if {![file exists $file]} {
        error "missing input $file"
    }
}

file mkdir $build/flat
set run ${mode}_$corner
set report $build/flat/$run.rpt
file delete $report $build/flat/$run.pass

# --------------------------------------------------------------------------
# Both netlists, linked with the lanes kept as modules
# --------------------------------------------------------------------------

# The lanes' timing views stay out, so that every instance of lane is
# linked to its netlist. Cells come first, since they set the units (ps).
read_lefs
read_libs $corner
read_verilog $top_netlist
read_verilog $lane_netlist
link_design -hier fitzroy

# --------------------------------------------------------------------------
# Parasitics and constraints
# --------------------------------------------------------------------------

proc read_parasitics {} {
    global top_spef lane_spef lanes
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path $lane $lane_spef
    }
}

# The port budgets count from the mean register arrival, which needs the
# wires, so the parasitics come first. The load that the constraints set
# afterwards is only timed once they are read again.
read_parasitics
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_parasitics

# --------------------------------------------------------------------------
# Annotation and constraint checks
# --------------------------------------------------------------------------

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "no pin or port $name"
    }
    return $pin
}

proc wires_from {pin} {
    set wires 0
    foreach edge [get_timing_edges -from $pin] {
        if {[string match "* wire" [get_property $edge full_name]]} {
            incr wires
        }
    }
    return $wires
}

# Each list is read back in full, and its length must match the count above
# it, so that a changed report format stops the run.
proc listed {text pattern} {
    set names {}
    set count ""
    set inside 0
    foreach line [split $text \n] {
        if {[regexp $pattern $line -> count]} {
            set inside 1
        } elseif {$inside && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            lappend names $name
        } elseif {[string trim $line] ne ""} {
            set inside 0
        }
    }
    if {$count ne "" && $count != [llength $names]} {
        error "expected $count names after /$pattern/, found [llength $names]"
    }
    return [list $count $names]
}

# Some full adders have a carry output that drives nothing, and which the
# extraction leaves out. An unannotated driver counts only where a wire
# leaves it.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
lassign [listed $annotation {^Found (\d+) unannotated drivers}] count drivers
lassign [listed $annotation {^Found (\d+) partially unannotated drivers}] partial
if {$count eq "" || $partial eq ""} {
    error "unreadable annotation report: $annotation"
}
set unannotated {}
set dangling 0
foreach driver $drivers {
    if {[wires_from [find_pin $driver]]} {
        lappend unannotated $driver
    } else {
        incr dangling
    }
}

# The timer also lists inputs that drive nothing, and data pins whose setup
# is bounded by set_max_delay while hold is false by exception (the first
# stages of the reset synchronizers). Neither is left untimed, so only the
# rest count.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
lassign [listed $text {There (?:are|is) (\d+) unconstrained endpoints?}] count endpoints
if {$count eq "" && [regexp -line {^(?!\[(INFO|WARNING) )\S} $text]} {
    error "unreadable constraint check: $text"
}
set unconstrained {}
set unused_inputs {}
set setup_only {}
foreach endpoint $endpoints {
    set pin [find_pin $endpoint]
    if {[get_property $pin direction] eq "input" && [get_property $pin is_port] && ![wires_from $pin]} {
        lappend unused_inputs $endpoint
    } elseif {[get_property $pin slack_max] ne "INF"} {
        lappend setup_only $endpoint
    } else {
        lappend unconstrained $endpoint
    }
}
with_output_to_variable setup_checks {check_setup -verbose}

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set setup_slack [worst_slack -max]
set setup_tns   [total_negative_slack -max]
set hold_slack  [worst_slack -min]
set hold_tns    [total_negative_slack -min]

set failures {}
if {$setup_slack < 0} {
    lappend failures [format "setup slack %.1f ps" $setup_slack]
}
if {$hold_slack < 0} {
    lappend failures [format "hold slack %.1f ps" $hold_slack]
}
if {[llength $unannotated] || $partial} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics, $partial with some"
}
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints"
}

set channel [open $report w]
puts $channel [format "%-32s %s" mode $mode]
puts $channel [format "%-32s %s" corner $corner]
puts $channel [format "%-32s %s" top_netlist $top_netlist]
puts $channel [format "%-32s %s" lane_netlist $lane_netlist]
puts $channel [format "%-32s %s" top_spef $top_spef]
puts $channel [format "%-32s %s (%s)" lane_spef $lane_spef [join $lanes {, }]]
puts $channel [format "%-32s %.1f" setup_worst_slack_ps $setup_slack]
puts $channel [format "%-32s %.1f" setup_tns_ps $setup_tns]
puts $channel [format "%-32s %.1f" hold_worst_slack_ps $hold_slack]
puts $channel [format "%-32s %.1f" hold_tns_ps $hold_tns]
puts $channel [format "%-32s %d" unannotated_loaded_drivers [llength $unannotated]]
puts $channel [format "%-32s %d" partly_annotated_drivers $partial]
puts $channel [format "%-32s %d" unannotated_unloaded_drivers $dangling]
puts $channel [format "%-32s %d" unconstrained_endpoints [llength $unconstrained]]
puts $channel [format "%-32s %d" unused_inputs [llength $unused_inputs]]
puts $channel [format "%-32s %d" setup_bound_hold_false [llength $setup_only]]
puts $channel [format "%-32s %s" result [expr {[llength $failures] ? "FAIL" : "PASS"}]]
foreach failure $failures {
    puts $channel "    $failure"
}
foreach {label names} [list "no parasitics" $unannotated unconstrained $unconstrained \
        "unused input" $unused_inputs "setup bound, hold false" $setup_only] {
    foreach name [lrange $names 0 49] {
        puts $channel "    $label: $name"
    }
}
puts $channel "\nConstraint checks\n"
puts $channel [expr {[string trim $setup_checks] eq "" ? "clean" : $setup_checks}]
puts $channel "\nSetup\n"
close $channel

report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock -digits 1 >> $report
set channel [open $report a]
puts $channel "\nHold\n"
close $channel
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock -digits 1 >> $report

if {[llength $failures]} {
    error "flat timing $run: [join $failures {; }]"
}
set channel [open $build/flat/$run.pass w]
puts $channel [format "%s %s setup %.1f hold %.1f" $mode $corner $setup_slack $hold_slack]
close $channel
