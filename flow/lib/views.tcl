# ==========================================================================
# views.tcl : counts and report sections of the hand-off views
# ==========================================================================

# --------------------------------------------------------------------------
# Timing counts
# --------------------------------------------------------------------------

proc unannotated_drivers {} {
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "unreadable annotation report: $text"
    }
    return $count
}

# The check prints nothing when every endpoint is constrained.
proc unconstrained_endpoints {} {
    with_output_to_variable text {check_setup -unconstrained_endpoints}
    if {[string trim $text] eq ""} {
        return 0
    }
    if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> count]} {
        error "unreadable constraint check: $text"
    }
    return $count
}

# Figures of a report written as name and value on each line
proc read_figures {file} {
    set figures {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $channel
    return $figures
}

# --------------------------------------------------------------------------
# Netlist counts
# --------------------------------------------------------------------------

# Signal ports, cells other than those left out, registers, scan registers
# and cells whose every supply pin is on VDD or VSS. Registers are the kit's
# DFF and SDF cells.
proc netlist_counts {block {left_out {}}} {
    global tech
    set ports 0
    foreach port [$block getBTerms] {
        if {[$port getName] ni {VDD VSS}} {
            incr ports
        }
    }
    set cells 0
    set registers 0
    set scan_registers 0
    set supplied 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $left_out} {
            continue
        }
        incr cells
        if {$master in $tech(scan_registers)} {
            incr scan_registers
            incr registers
        } elseif {[string match DFF* $master]} {
            incr registers
        }
        set connected 1
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                set connected 0
            }
        }
        incr supplied $connected
    }
    dict create ports $ports cells $cells registers $registers scan_registers $scan_registers supplied_cells $supplied
}

# --------------------------------------------------------------------------
# Read-back sections
# --------------------------------------------------------------------------

# Each read-back writes one section of the report, which ends in its
# verdict. A section with a failed item stops the session with an error once
# it is written, so that make sees the failure and the report still shows it.
proc begin_section {file title} {
    global section
    set section(channel)  [open $file w]
    set section(failures) {}
    puts $section(channel) $title
}

proc item {name value} {
    global section
    puts $section(channel) [format "    %-34s %s" $name $value]
}

proc require {condition failure} {
    global section
    if {!$condition} {
        lappend section(failures) $failure
    }
}

proc end_section {} {
    global section
    set result [expr {[llength $section(failures)] ? "FAIL" : "PASS"}]
    item result $result
    foreach failure $section(failures) {
        puts $section(channel) "        $failure"
    }
    puts $section(channel) ""
    close $section(channel)
    if {$result eq "FAIL"} {
        error [join $section(failures) "; "]
    }
}
