# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire values are those of the lower layers. The tree is routed on the upper layers,
# so clock wires are estimated as M5.
set_wire_rc -clock -layer M5

# OPTIMIZATION
# Sizing keeps the threshold that synthesis chose. Synthesis prices leakage so that the fast cells stay
# within their share of the cells, and repair would otherwise turn most cells fast.
set_opt_config -keep_sizing_vt 1

# SETTINGS OF THE TOOL AT HAND
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
    source $::env(FLOW_TOOL_SETTINGS)
}
