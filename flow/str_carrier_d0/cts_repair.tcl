# REPAIR MARGIN AFTER THE TREE
# The placement estimate read the LMS and equalizer paths about 12 ps better than the routed extraction
# (-9.9 ps routed from +1.8 ps after the tree), so repair after the tree aims that much higher, and
# the threshold recovery that follows keeps the same floor.
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_CTS_SETUP_MARGIN)
set ::env(FLOW_VT_SLACK_FLOOR) $::env(FLOW_CTS_SETUP_MARGIN)
source flow/common/cts_repair.tcl
