// ==========================================================================
// fitzroy_tb.f : file list of the top-level testbench
// ==========================================================================
tb/fitzroy_tb_stream_check.sv
tb/fitzroy_tb_axil_check.sv
tb/fitzroy_tb.sv
