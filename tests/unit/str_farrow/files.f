rtl/carrier/str_farrow.sv
rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
tests/unit/str_farrow/str_farrow_tb.sv
