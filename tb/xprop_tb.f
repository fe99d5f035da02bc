// ==========================================================================
// xprop_tb.f : file list of the reset X check, less the RTL
// ==========================================================================
models/fakeram7_128x64.v
models/fakeram7_64x28.v
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_L.v
models/INVx1_ASAP7_75t_L.v
models/AO22x1_ASAP7_75t_L.v
tb/xprop_tb.sv
