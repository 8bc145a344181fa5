include = ["signoff/str_top.limits.toml", "flow/str_top/power_sources.toml"]
design = "designs/str_top.json"

[files]
synth = "build/str_top/synth/str_top.v"
def = "build/str_top/results/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/str_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_top_shift.sdc"]

# Scan ports in the functional mode, where the specification gives them no budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "str_carrier"
lef = "build/str_carrier/views/str_carrier.lef"
lib = { slow = "build/str_carrier/views/str_carrier_slow.lib", typical = "build/str_carrier/views/str_carrier_typical.lib", fast = "build/str_carrier/views/str_carrier_fast.lib" }
