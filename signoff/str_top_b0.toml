include = ["signoff/str_top.limits.toml", "flow/str_top/power_sources.toml"]
design = "design.json"

# The B0 netlist is A0's with the timing ECO on top, so equivalence compares it with A0's synthesis.
[files]
synth = "build/str_top/synth/str_top.v"
def = "build/str_top_b0/results/6_final.def"
gds = "build/str_top_b0/results/6_final.gds"

# The locked limits bind hold uncertainty at 5 ps and max transition at 150 ps, and an entry here can't
# tighten them, so the B0 SDCs alone carry the 10 ps and the 100 ps.
[[mode]]
name = "func"
sdc = ["constraints/str_top_func_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top_shift_b0.sdc"]

# ECO BASE
# Placement is not frozen because the ECO may move up to 2% of the instances. The merge SRAMs, the port
# registers and the partitions are sinks of the frozen clock tree, which holds their clock connections but
# not their places.
[frozen]
start = "build/str_top/results/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]

# Moved instances over the start's instances, fill, decap, tap cells and macros aside, as placed_cells
# counts them. The start's count is the final placed count less the cells added, with the cells removed.
[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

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

# The B0 partition, with its own views and its own sign-off run
[[macro]]
name = "str_carrier"
lef = "build/str_carrier_b0/views/str_carrier_b0.lef"
gds = "build/str_carrier_b0/results/6_final.gds"
lib = { slow = "build/str_carrier_b0/views/str_carrier_b0_slow.lib", typical = "build/str_carrier_b0/views/str_carrier_b0_typical.lib", fast = "build/str_carrier_b0/views/str_carrier_b0_fast.lib" }
report = "build/signoff/str_carrier_b0/report.json"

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
