rtl/carrier/str_align.sv
rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
tests/unit/str_align/str_align_tb.sv
