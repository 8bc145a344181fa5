rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_lms.sv
tests/unit/str_lms/str_lms_tb.sv
tests/unit/str_lms_odd/str_lms_odd_tb.sv
