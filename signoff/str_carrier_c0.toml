include = "signoff/str_carrier.limits.toml"
design = "build/c0/str_carrier_c0.json"

# Revision C0 is a functional ECO on the routed B0 partition, built from the patched copy of the sources
# (eco/c0.mk). Equivalence compares it with the synthesis of the corrected RTL, and the RTL check with the
# corrected Verilog that the design description names.
[files]
synth = "build/str_carrier_c0/synth/str_carrier.v"
def = "build/str_carrier_c0/results/6_final.def"
gds = "build/str_carrier_c0/results/6_final.gds"

# The locked limits bind hold uncertainty at 5 ps and max transition at 150 ps, and an entry here can't
# tighten them, so the C0 SDCs, which keep B0's, alone carry the 10 ps and the 100 ps.
[[mode]]
name = "func"
sdc = ["constraints/str_carrier_func_c0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_carrier_shift_c0.sdc"]

# ECO BASE
# The logic changes by design, so it is not frozen: equivalence holds it to the corrected RTL. The clock
# tree, ports, pins and outline stay as B0 has them. The SRAMs and port registers keep their places by the
# project's own frozen check.
[frozen]
start = "build/str_carrier_b0/results/6_final.def"
keep = ["ports", "clock_tree", "pins", "outline"]

# Moved instances over the start's instances, fill, decap, tap cells and macros aside, as placed_cells
# counts them. The start's count is the final placed count less the cells added, with the cells removed.
[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2.0

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Simulated in the top's bench beside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains by location"

# PORT BUDGETS
# As in A0, from the top's floorplan (constraints/str_carrier.sdc)
[[timing.port]]
name = ["smp_*", "rst_n"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["enable", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["sym_*"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
output_ns = [0.0, 0.3]

# Test controls, static in either mode and held by case analysis where the mode fixes them
[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.01]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.01]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

