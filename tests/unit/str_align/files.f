rtl/carrier/str_align.sv
tests/unit/str_align/str_align_tb.sv
