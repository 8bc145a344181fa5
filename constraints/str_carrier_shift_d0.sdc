source constraints/str_carrier_shift_b0.sdc

# REVISION D0
# Scan shift keeps its 10 ns clock in the grade, with B0's hold uncertainty and transition limit.
