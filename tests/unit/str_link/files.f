rtl/common/str_clock_gate.sv
rtl/common/str_ram_128x64.sv
rtl/models/fakeregfile_128x64.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/top/str_merge.sv
rtl/top/str_link.sv
tests/unit/str_link/str_link_tb.sv
