kind = "block"
kit = "asap7"

# Revision D0, the 1.5 GHz grade of the carrier partition.
# Twice the planned 75,000 cells, as a ceiling
cells = 150000

[limits]
# 3% per rail in total, 0.4% here and 2.6% at the top (A0 read 0.27% and 2.24%)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# 100 ps on data nets, the B0 stepping's reliability value
max_slew_ns = 0.100

# 666 ps in the functional mode; hold uncertainty 10 ps, the B0 stepping's value, and setup 21 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.010, 0.021]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# 3 mW at 1.41 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_64x64 = 3.2

# Sustained workload throughput: 1,200 Msym/s at the same symbols per clock, times 709/666
[[goal]]
figure = "bench_carrier_msym"
min = 1277

# Die outline at RTL freeze, 238.788 x 97.200 um, from 62% utilization of the synthesized partition
[[goal]]
figure = "die_area_um2"
max = 23210.2
