rtl/carrier/str_farrow.sv
tests/unit/str_farrow/str_farrow_tb.sv
