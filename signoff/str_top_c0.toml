include = ["signoff/str_top.limits.toml", "flow/str_top/power_sources.toml"]
design = "build/c0/str_top_c0.json"

# The C0 top is B0's routed top, unchanged, with the C0 partition. Its RTL is B0's, so equivalence compares
# it with the top's own synthesis, and the RTL check with the Verilog of the patched copy, which holds the
# corrected partition.
[files]
synth = "build/str_top/synth/str_top.v"
def = "build/str_top_c0/results/6_final.def"
gds = "build/str_top_c0/results/6_final.gds"

# The locked limits bind hold uncertainty at 5 ps and max transition at 150 ps, and an entry here can't
# tighten them, so the C0 SDCs, which keep B0's, alone carry the 10 ps and the 100 ps.
[[mode]]
name = "func"
sdc = ["constraints/str_top_func_c0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top_shift_c0.sdc"]

# ECO BASE
# The top's timing with the C0 partition's views met its constraints, so it took no ECO of its own, and
# its DEF is B0's byte for byte. There is no [frozen] table and no moved-cell goal here: the command
# refuses a start that equals the final layout. The project's own frozen check and a byte comparison of
# the DEF with B0's hold the top instead (make frozen-check-c0).

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the top's own chains by location"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Inside each partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The C0 partition, with its own views and its own sign-off run
[[macro]]
name = "str_carrier"
lef = "build/str_carrier_c0/views/str_carrier_c0.lef"
gds = "build/str_carrier_c0/results/6_final.gds"
lib = { slow = "build/str_carrier_c0/views/str_carrier_c0_slow.lib", typical = "build/str_carrier_c0/views/str_carrier_c0_typical.lib", fast = "build/str_carrier_c0/views/str_carrier_c0_fast.lib" }
report = "build/signoff/str_carrier_c0/report.json"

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
