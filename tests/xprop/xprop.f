// the four-state bench after the RTL of rtl/files.f, paths from the repository root
rtl/models/fakeregfile_128x64.v
rtl/models/fakeregfile_64x64.v
rtl/models/fakeram_256x64.v
tb/models/ICGx2_ASAP7_75t_L.v
tests/xprop/xprop_tb.sv
