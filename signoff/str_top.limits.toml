kind = "block"
kit = "asap7"

# Twice the planned 20,000 cells of the top's own logic, as a ceiling
cells = 40000

[limits]
# 3% per rail in total, 2.5% here and 0.5% in each partition
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.005, 0.021]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.021]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.021]

# Channelizer samples
[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 0.284]

# Decoder link
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.461]
output_ns = [0.0, 0.461]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[power]
macro_mw.fakeregfile_128x64 = 4.0

# Sustained workload throughput
[[goal]]
figure = "bench_link_msym"
min = 4800

[[goal]]
figure = "bench_carrier_msym"
min = 1200

# Die outline at RTL freeze, 300.888 x 435.780 um, the stacked partitions with their channels and the east strip
[[goal]]
figure = "die_area_um2"
max = 131121.0
