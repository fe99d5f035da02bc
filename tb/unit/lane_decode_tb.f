// ==========================================================================
// lane_decode_tb.f : file list of the decode unit run
// ==========================================================================

// ==========================================================================
// path.f : file list of the  unit run
// ==========================================================================

rtl/clock_gate.sv
rtl/mem_128x64.sv
rtl/mem_64x28.sv
rtl/mem_fifo_64x64.sv
rtl/lane_infifo.sv
rtl/lane_frontend.sv
rtl/lane_decoder.sv
rtl/lane_requant.sv
rtl/lane_blockbuf.sv
rtl/lane_writer.sv
rtl/lane_decode.sv
models/ICGx1_ASAP7_75t_L.v
models/fakeram7_128x64.v
models/fakeram7_64x28.v
models/fakeregfile_64x64.v
tb/unit/lane_stream_pkg.sv
tb/unit/lane_decode_tb.sv
