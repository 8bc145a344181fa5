rtl/common/str_clock_gate.sv
rtl/common/str_sync.sv
rtl/common/str_reset_sync.sv
tests/models/ICGx2_ASAP7_75t_L.v
rtl/top/str_regs.sv
tests/unit/str_regs/str_regs_tb.sv
