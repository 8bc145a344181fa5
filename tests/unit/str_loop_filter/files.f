rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_loop_filter.sv
tests/unit/str_loop_filter/str_loop_filter_tb.sv
