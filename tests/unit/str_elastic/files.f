rtl/carrier/str_elastic.sv
rtl/common/str_ram_64x64.sv
rtl/models/fakeregfile_64x64.sv
tests/unit/str_elastic/str_elastic_tb.sv
