# SETUP REPAIR BEFORE LEGALIZATION
# Setup is repaired on the placement, ahead of the clock tree, so that the tree is built on a netlist that
# nearly meets its clock. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup
