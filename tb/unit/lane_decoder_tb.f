// ==========================================================================
// lane_decoder_tb.f : file list of the decoder unit run
// ==========================================================================

rtl/clock_gate.sv
rtl/mem_128x64.sv
rtl/mem_fifo_64x64.sv
rtl/lane_infifo.sv
rtl/lane_frontend.sv
rtl/lane_decoder.sv
models/ICGx1_ASAP7_75t_L.v
models/fakeram7_128x64.v
models/fakeregfile_64x64.v
tb/unit/lane_stream_pkg.sv
tb/unit/lane_decoder_tb.sv
