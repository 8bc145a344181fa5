# SETUP REPAIR AT PLACEMENT
# The partitions stand between the top's two strips, so the reset tree, the configuration buses and the
# chains cross the die. They are repaired here, with ideal clocks, so that the clock tree starts from a
# placement that meets setup.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
