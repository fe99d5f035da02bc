// ==========================================================================
// scan_shift_fitzroy_tb.f : file list of the fitzroy scan shift bench
// ==========================================================================
tb/scan_shift_check.sv
tb/scan_shift_fitzroy_tb.sv
