# ==========================================================================
# netlist.tcl : a hand-off netlist linked by the router
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/views.tcl
set_thread_count 3

set level   $::env(LEVEL)
set netlist $::env(NETLIST)
set views   $build/handoff
set file    $views/$level/$level[dict get {scan "" noscan _noscan power _power} $netlist].v

# --------------------------------------------------------------------------
# Netlist on the kit's abstracts and the lane's
# --------------------------------------------------------------------------

read_lefs [expr {$level eq "fitzroy" ? [list $views/lane/lane.lef] : {}}]
read_verilog $file
link_design $level

set counts [netlist_counts [ord::get_db_block]]
set final  [read_figures $build/$level/handoff/${level}_func.figures]

# --------------------------------------------------------------------------
# Against the final database
# --------------------------------------------------------------------------

proc compare {name {expected ""} {label "final database"}} {
    global counts final
    set value [dict get $counts $name]
    if {$expected eq ""} {
        set expected [dict get $final $name]
    }
    set words [string map {_ " "} $name]
    item $words "$value ($label $expected)"
    require [expr {$value == $expected}] "$value $words against $expected ($label)"
}

file mkdir $build/readback
begin_section $build/readback/netlist_${level}_$netlist.rpt "Netlist of $level, $netlist"
item file [file tail $file]

# The netlist before scan is the synthesized one, so its cells differ from
# the final count, and its registers are the plain twins of the scan ones.
switch $netlist {
    scan {
        foreach name {ports cells registers scan_registers} {
            compare $name
        }
    }
    power {
        foreach name {ports cells registers scan_registers supplied_cells} {
            compare $name
        }
    }
    noscan {
        compare ports
        item cells [dict get $counts cells]
        compare registers [dict get $final scan_registers] "scan registers of the final database"
        compare scan_registers 0 expected
    }
}

end_section
