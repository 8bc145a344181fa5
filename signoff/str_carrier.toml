include = "signoff/str_carrier.limits.toml"
design = "designs/str_carrier.json"

[files]
synth = "build/str_carrier/synth/str_carrier.v"
def = "build/str_carrier/results/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/str_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/str_carrier_shift.sdc"]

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
