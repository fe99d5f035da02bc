# ==========================================================================
# lane_900_func.sdc : lane constraints in function mode, 900 MHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan shift and test mode are held off in function mode, as the interface
# requires, so the scan inputs of the flops and the reset bypass are not
# timed here. The shift constraints time them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Every lane port is registered on both sides, so each path between a lane
# and the top is one register-to-register path of 1,111 ps less 40 ps of
# uncertainty. At 800 MHz the lane used at most 337 ps of it and the top at
# most 651 ps, 770 ps on rd_rdata (the read return from the far banks) and
# 757 ps on the scan ports. These add up to more than 1,071 ps, so each
# group gets its own split, which leaves half of the group's spare on
# either side.
set outside      690
set read_return  810
set scan_outside 780

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Control, configuration and errors
set_input_delay  {*}$core -max $outside [get_ports {rst_core_n lane_index* cfg_* pass1_start pass2_start abort}]
set_input_delay  {*}$core -min 0        [get_ports {rst_core_n lane_index* cfg_* pass1_start pass2_start abort}]
set_output_delay {*}$core -max $outside [get_ports {pass1_done first_symbol err_*}]
set_output_delay {*}$core -min 0        [get_ports {pass1_done first_symbol err_*}]

# Bitstream in and out
set_input_delay  {*}$core -max $outside [get_ports {in_data* in_bytes* in_last in_valid out_ready}]
set_input_delay  {*}$core -min 0        [get_ports {in_data* in_bytes* in_last in_valid out_ready}]
set_output_delay {*}$core -max $outside [get_ports {in_ready in_space out_data* out_bytes* out_last out_valid}]
set_output_delay {*}$core -min 0        [get_ports {in_ready in_space out_data* out_bytes* out_last out_valid}]

# Crossbar
set_input_delay  {*}$core -max $outside [get_ports {bank_phase* grant_* rd_rvalid rd_rrow*}]
set_input_delay  {*}$core -min 0        [get_ports {bank_phase* grant_* rd_rvalid rd_rrow*}]
set_input_delay  {*}$core -max $read_return [get_ports rd_rdata*]
set_input_delay  {*}$core -min 0            [get_ports rd_rdata*]
set_output_delay {*}$core -max $outside [get_ports {wr_* close_* rd_valid rd_slot*}]
set_output_delay {*}$core -min 0        [get_ports {wr_* close_* rd_valid rd_slot*}]

# Table port
set_input_delay  {*}$core -max $outside [get_ports {tbl_valid tbl_write tbl_sel* tbl_addr* tbl_wdata*}]
set_input_delay  {*}$core -min 0        [get_ports {tbl_valid tbl_write tbl_sel* tbl_addr* tbl_wdata*}]
set_output_delay {*}$core -max $outside [get_ports {tbl_rvalid tbl_rdata*}]
set_output_delay {*}$core -min 0        [get_ports {tbl_rvalid tbl_rdata*}]

# Scan chains
set_input_delay  {*}$core -max $scan_outside [get_ports scan_in*]
set_input_delay  {*}$core -min 0             [get_ports scan_in*]
set_output_delay {*}$core -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$core -min 0             [get_ports scan_out*]
