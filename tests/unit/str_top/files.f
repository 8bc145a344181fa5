rtl/common/str_clock_gate.sv
rtl/common/str_sync.sv
rtl/common/str_reset_sync.sv
rtl/common/str_ram_128x64.sv
rtl/models/fakeregfile_128x64.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/top/str_sample_pipe.sv
rtl/top/str_merge.sv
rtl/top/str_link.sv
rtl/top/str_regs.sv
rtl/top/str_top.sv
tests/unit/str_top/str_carrier_standin.sv
tests/unit/str_top/str_top_tb.sv
