rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_ted.sv
tests/unit/str_ted/str_ted_tb.sv
