rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_slicer.sv
tests/unit/str_slicer/str_slicer_tb.sv
