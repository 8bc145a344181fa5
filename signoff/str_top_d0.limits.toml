kind = "block"
kit = "asap7"

# Revision D0, the 1.5 GHz grade of the top.
# Twice the 5,000 cells of the top's own logic that the corrected plan estimates, as a ceiling
cells = 10000

[limits]
# 3% per rail in total, 2.6% here and 0.4% in each partition (A0 read 2.24% and 0.27%)
ir_drop_pct = 2.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.021]

# Channelizer samples, the base's 40% of the cycle (284 of 709 ps)
[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 0.267]

# Decoder link, the base's 65% of the cycle each way (461 of 709 ps)
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.433]
output_ns = [0.0, 0.433]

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

# 4 mW at 1.41 GHz, scaled with the clock
[power]
macro_mw.fakeregfile_128x64 = 4.3

# Sustained workload throughput: 4,800 and 1,200 Msym/s at the same symbols per clock, times 709/666
[[goal]]
figure = "bench_link_msym"
min = 5110

[[goal]]
figure = "bench_carrier_msym"
min = 1277

# Die outline at RTL freeze, 301.968 x 436.320 um, the stacked partitions with their channels and the east strip
[[goal]]
figure = "die_area_um2"
max = 131754.7
