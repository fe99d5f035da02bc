# ==========================================================================
# synth.tcl : gatesyn synthesis of one level at the SS corner
# ==========================================================================

lassign $argv level tech_file sdc_file out_dir
set sources [lrange $argv 4 end]
source $tech_file

set_thread_count 8

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Cells first, since the first library sets the units (ps, fF).
read_liberty -dont_use $tech(dont_use_synth) {*}$tech(cells,SS)
read_liberty {*}$tech(macro_libs)
read_lef {*}[concat $tech(tech_lef) $tech(cell_lefs) $tech(macro_lefs)]

foreach {layer values} $tech(layer_rc) {
    set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
set_wire_rc -signal -resistance [lindex $tech(wire_signal) 0] -capacitance [lindex $tech(wire_signal) 1]

set_tie_cells -high $tech(tie_high) -low $tech(tie_low) -per_port

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

# Registers keep their names and values so that sign-off's RTL check and the
# equivalence check can pair them with the source. Constant and equal
# registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set blackboxes {}
if {$level eq "fitzroy"} {
    # The lane is hardened on its own and is placed as a block.
    set blackboxes {-blackbox lane}
}
read_rtl -top $level {*}$blackboxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_memories > $out_dir/memories.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$level.v
