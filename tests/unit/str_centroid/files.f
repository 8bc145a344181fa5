rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_centroid.sv
tests/unit/str_centroid/str_centroid_tb.sv
