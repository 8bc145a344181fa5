source flow/common/cts_attach.tcl

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_PATH)
set_propagated_clock [all_clocks]

# TIMING REPAIR
source flow/common/vt_swap.tcl
estimate_parasitics -placement
repair_timing_helper
source flow/common/vt_recover.tcl
detailed_placement
check_placement
