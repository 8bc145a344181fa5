rtl/carrier/str_nco.sv
tests/unit/str_nco/str_nco_tb.sv
