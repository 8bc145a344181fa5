source constraints/str_carrier_shift_b0.sdc

# REVISION C0
# The functional ECO keeps the B0 constraints, its hold uncertainty of 10 ps and its 100 ps transition limit.
