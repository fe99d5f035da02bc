// ==========================================================================
// scan_shift_lane_tb.f : file list of the lane scan shift bench
// ==========================================================================
tb/scan_shift_check.sv
tb/scan_shift_lane_tb.sv
