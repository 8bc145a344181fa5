rtl/common/str_clock_gate.sv
rtl/common/str_ram_64x64.sv
rtl/models/fakeregfile_64x64.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/carrier/str_elastic.sv
rtl/carrier/str_nco.sv
rtl/carrier/str_farrow.sv
rtl/carrier/str_align.sv
rtl/carrier/str_equalizer.sv
rtl/carrier/str_slicer.sv
rtl/carrier/str_lms.sv
rtl/carrier/str_ted.sv
rtl/carrier/str_centroid.sv
rtl/carrier/str_loop_filter.sv
rtl/carrier/str_carrier_regs.sv
rtl/carrier/str_carrier.sv
tests/unit/str_carrier/str_carrier_tb.sv
