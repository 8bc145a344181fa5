kind = "block"
kit = "asap7"

# Twice the planned 75,000 cells, as a ceiling
cells = 150000

[limits]
# 3% per rail in total, 0.5% here and 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
macro_mw.fakeregfile_64x64 = 3.0

# Sustained workload throughput
[[goal]]
figure = "bench_carrier_msym"
min = 1200

# Die outline at RTL freeze, 237.708 x 96.660 um, from 62% utilization of the synthesized partition
[[goal]]
figure = "die_area_um2"
max = 22977.0
