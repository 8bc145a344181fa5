rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_equalizer.sv
tests/unit/str_equalizer/str_equalizer_tb.sv
