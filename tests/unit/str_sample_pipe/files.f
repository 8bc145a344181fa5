rtl/top/str_sample_pipe.sv
tests/unit/str_sample_pipe/str_sample_pipe_tb.sv
