# ==========================================================================
# lane_shift.sdc : lane constraints in scan shift
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# In shift every flop takes its scan input, the clock gates are held open
# and the reset synchronizers at the top are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# --------------------------------------------------------------------------
# Port budgets on clk_core
# --------------------------------------------------------------------------

# The tester owns half the shift period on each side.
set outside 5000

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -max $outside [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0        [all_inputs -no_clocks]
set_output_delay {*}$core -max $outside [all_outputs]
set_output_delay {*}$core -min 0        [all_outputs]
