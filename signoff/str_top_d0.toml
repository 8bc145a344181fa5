include = ["signoff/str_top_d0.limits.toml", "flow/str_top_d0/power_sources.toml"]
design = "build/d0/str_top_d0.json"

# Revision D0, the 1.5 GHz grade, from D0's copy of the sources (eco/d0.mk), with D0's partition

[files]
synth = "build/str_top_d0/synth/str_top.v"
def = "build/str_top_d0/results/6_final.def"
gds = "build/str_top_d0/results/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the top's own chains by location"

[[mode]]
name = "func"
sdc = ["constraints/str_top_func_d0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top_shift_d0.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Inside each partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "str_carrier"
lef = "build/str_carrier_d0/views/str_carrier_d0.lef"
gds = "build/str_carrier_d0/results/6_final.gds"
lib = { slow = "build/str_carrier_d0/views/str_carrier_d0_slow.lib", typical = "build/str_carrier_d0/views/str_carrier_d0_typical.lib", fast = "build/str_carrier_d0/views/str_carrier_d0_fast.lib" }

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each reset asserts asynchronously into its synchronizers and is released through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.port_request_q", "u_regs.core_ack_q"]
reason = "the four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regs.captured_we", "u_regs.captured_address", "u_regs.captured_wdata"]
reason = "the captured access is held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q"]
reason = "read data is held while the acknowledge that qualifies it crosses back"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs hold still in the functional mode, where scan enable is low, and reach the partitions only at their flops' scan inputs"

# Outline held at D0's RTL freeze (doc/plan.rst)
[[goal]]
figure = "die_area_um2"
max = 131754.7

[[goal]]
figure = "die_width_um"
max = 301.968

[[goal]]
figure = "die_height_um"
max = 436.32
