rtl/carrier/str_nco.sv
rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
tests/unit/str_nco/str_nco_tb.sv
