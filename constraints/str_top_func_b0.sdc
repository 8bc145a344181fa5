source constraints/str_top_func.sdc

# CLOCKS
# The B0 stepping raises hold uncertainty from 5 to 10 ps on both clocks after its reliability review.
# Setup stays at 21 ps.
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# DESIGN RULES
# B0 cuts max transition on data nets from 150 to 100 ps. The limit is set on the design, which holds the
# clock trees to 100 ps as well. A -data_path limit on each clock would do the same, because with propagated
# clocks the timer applies it to the clock network too, and the resizer reads no per-clock limit.
set_max_transition 100 [current_design]
