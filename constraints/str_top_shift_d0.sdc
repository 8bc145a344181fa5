source constraints/str_top_shift_b0.sdc

# REVISION D0
# Scan shift keeps its 10 ns clocks in the grade, with B0's hold uncertainty and transition limit.
