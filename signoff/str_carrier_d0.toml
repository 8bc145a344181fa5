include = "signoff/str_carrier_d0.limits.toml"
design = "build/d0/str_carrier_d0.json"

# Revision D0, the 1.5 GHz grade, from D0's copy of the sources (eco/d0.mk)

[files]
synth = "build/str_carrier_d0/synth/str_carrier.v"
def = "build/str_carrier_d0/results/6_final.def"
gds = "build/str_carrier_d0/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/str_carrier_func_d0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_carrier_shift_d0.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# Simulated in the top's bench beside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the chains by location"

# Port budgets of the partition, set from the top's floorplan (see constraints/str_carrier.sdc)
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

# Outline held at D0's RTL freeze (doc/plan.rst)
[[goal]]
figure = "die_area_um2"
max = 23210.2

[[goal]]
figure = "die_width_um"
max = 238.788

[[goal]]
figure = "die_height_um"
max = 97.2
