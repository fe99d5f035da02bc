# ==========================================================================
# fitzroy_shift.sdc : top-level constraints in scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]

# clk_cfg runs at the shift rate too, from the same source with rising edges
# aligned, so the two clocks stay related and every path between them is
# timed.
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 40 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_cfg}]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# In shift every flop takes its scan input, the clock gates are held open
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released through every shift. With the
# synchronizers bypassed, a reset would otherwise reach the stream outputs
# in the same cycle. The chains do not depend on either reset, since the
# scan shift simulation leaves both unknown.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram and fakeregfile views are typical only, so their delays
# carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

# The tester owns half the shift period on each side.
set outside 5000

# --------------------------------------------------------------------------
# clk_cfg, AXI4-Lite, interrupt, register reset and chains 128 and 129
# --------------------------------------------------------------------------

set cfg_inputs  [get_ports {rst_cfg_n scan_in[128] scan_in[129]}]
set cfg_outputs [get_ports {irq scan_out[128] scan_out[129]}]
lappend cfg_inputs  {*}[get_ports -filter "direction == input" cfg_*]
lappend cfg_outputs {*}[get_ports -filter "direction == output" cfg_*]

set_input_delay  {*}$cfg -max $outside $cfg_inputs
set_input_delay  {*}$cfg -min 0        $cfg_inputs
set_output_delay {*}$cfg -max $outside $cfg_outputs
set_output_delay {*}$cfg -min 0        $cfg_outputs

# --------------------------------------------------------------------------
# clk_core, streams, core reset, test inputs and the other chains
# --------------------------------------------------------------------------

set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $cfg_inputs} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $cfg_outputs} {
        lappend core_outputs $port
    }
}

set_input_delay  {*}$core -max $outside $core_inputs
set_input_delay  {*}$core -min 0        $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0        $core_outputs
