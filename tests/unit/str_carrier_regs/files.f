rtl/carrier/str_carrier_regs.sv
rtl/common/str_clock_gate.sv
tests/models/ICGx2_ASAP7_75t_L.v
tests/unit/str_carrier_regs/str_carrier_regs_tb.sv
