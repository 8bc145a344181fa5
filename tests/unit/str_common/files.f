rtl/common/str_clock_gate.sv
rtl/common/str_sync.sv
rtl/common/str_reset_sync.sv
rtl/common/str_ram_64x64.sv
rtl/models/fakeregfile_64x64.sv
tests/models/ICGx2_ASAP7_75t_L.v
tests/unit/str_common/str_common_tb.sv
