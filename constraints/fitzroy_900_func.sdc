# ==========================================================================
# fitzroy_900_func.sdc : top-level constraints in function mode, 900 MHz grade
# ==========================================================================

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk_core -period 1111 [get_ports clk_core]

# clk_cfg is divided outside the block from the source of clk_core, with
# rising edges aligned, so the two clocks stay related and every path
# between them is timed as a synchronous path.
create_clock -name clk_cfg -period 2222 [get_ports clk_cfg]

set_clock_uncertainty -setup 40 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_cfg}]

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

# The external delays of the streams and of AXI4-Lite stay those of the
# 800 MHz grade in ps, since the logic outside the block does not speed up
# with its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

# --------------------------------------------------------------------------
# clk_core, compressed streams
# --------------------------------------------------------------------------

set stream 450
set_input_delay  {*}$core -max $stream [get_ports {bits_in_tdata* bits_in_tkeep* bits_in_tdest* bits_in_tlast bits_in_tvalid bits_out_tready}]
set_input_delay  {*}$core -min 0       [get_ports {bits_in_tdata* bits_in_tkeep* bits_in_tdest* bits_in_tlast bits_in_tvalid bits_out_tready}]
set_output_delay {*}$core -max $stream [get_ports {bits_in_tready bits_in_space* bits_out_tdata* bits_out_tkeep* bits_out_tlast bits_out_tvalid}]
set_output_delay {*}$core -min 0       [get_ports {bits_in_tready bits_in_space* bits_out_tdata* bits_out_tkeep* bits_out_tlast bits_out_tvalid}]

# --------------------------------------------------------------------------
# clk_core, coefficient streams
# --------------------------------------------------------------------------

set stream 600
set_input_delay  {*}$core -max $stream [get_ports {coef_in_tdata* coef_in_tlast coef_in_tvalid coef_out_tready}]
set_input_delay  {*}$core -min 0       [get_ports {coef_in_tdata* coef_in_tlast coef_in_tvalid coef_out_tready}]
set_output_delay {*}$core -max $stream [get_ports {coef_in_tready coef_out_tdata* coef_out_tlast coef_out_tvalid}]
set_output_delay {*}$core -min 0       [get_ports {coef_in_tready coef_out_tdata* coef_out_tlast coef_out_tvalid}]

# --------------------------------------------------------------------------
# clk_cfg, AXI4-Lite and interrupt
# --------------------------------------------------------------------------

set register 1250
set_input_delay  {*}$cfg -max $register [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$cfg -min 0         [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$cfg -max $register [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg -min 0         [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$cfg -max $register [get_ports irq]
set_output_delay {*}$cfg -min 0         [get_ports irq]

# --------------------------------------------------------------------------
# Resets
# --------------------------------------------------------------------------

# Both resets are asserted asynchronously and reach only the first stage of
# their synchronizers, so they are bounded instead of timed to a clock. One
# core period keeps a release from arriving later than one cycle, and hold is
# not checked because the second stage filters the release.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# Chains 128 and 129 hold the clk_cfg flops of the top's own logic. Every
# other chain is on clk_core. The ports are idle in function mode and get
# half the period of their clock.
set core_scan_in  {}
set core_scan_out {}
set cfg_scan_in   {}
set cfg_scan_out  {}
for {set chain 0} {$chain < 168} {incr chain} {
    if {$chain >= 128 && $chain <= 129} {
        lappend cfg_scan_in  "scan_in\[$chain\]"
        lappend cfg_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in  "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay  {*}$core -max 555  [get_ports $core_scan_in]
set_input_delay  {*}$core -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core -max 555  [get_ports $core_scan_out]
set_output_delay {*}$core -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$cfg  -max 1111 [get_ports $cfg_scan_in]
set_input_delay  {*}$cfg  -min 0    [get_ports $cfg_scan_in]
set_output_delay {*}$cfg  -max 1111 [get_ports $cfg_scan_out]
set_output_delay {*}$cfg  -min 0    [get_ports $cfg_scan_out]
