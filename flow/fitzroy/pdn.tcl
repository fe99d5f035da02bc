# ==========================================================================
# pdn.tcl : top power grid from M1 to M9 over the lanes
# ==========================================================================

source flow/lib/setup.tcl
open_stage fitzroy floorplan $build/lane/views/lane_SS.lib

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The top's own rows take the lane's rails and M5 and M6 straps. M7 runs
# upright over the whole die, lanes included, and M8 and M9 carry power
# alone. Vias from M6 to M7 keep a cut pitch of 0.078 um and from M8 to M9
# 0.114 um, since pdngen's default arrays break the via spacing rules above
# M6.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.0
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Lanes and SRAMs
# --------------------------------------------------------------------------

# The M7 straps land on the lanes' M6 supply straps.
define_pdn_grid -name lanes -macro -cells {lane} -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' supply pins run across them on M4 and meet the M5 straps.
define_pdn_grid -name srams -macro -cells {fake.*} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

# Drop analysis feeds the grid from a bump array of 50 um pitch for each
# supply, VSS offset by half a pitch from VDD, each bump a 16 um pad on the
# M9 straps. Bumps over the notch are left out.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set pitch   50.0
set pad     16.0
file mkdir $build/fitzroy/pdn
foreach net {VDD VSS} offset {25.0 50.0} volts {0.63 0.0} {
    set sources [open $build/fitzroy/pdn/bumps_$net.vsrc w]
    for {set x $offset} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
        for {set y $offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
            if {[inside_die [expr {$x * $dbu}] [expr {$y * $dbu}]]} {
                puts $sources [format "%.1f, %.1f, %.1f, %.2f" $x $y $pad $volts]
            }
        }
    }
    close $sources
}

save_stage fitzroy pdn
