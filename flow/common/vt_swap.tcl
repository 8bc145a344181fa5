# THRESHOLD SWAPS
# From the clock tree on, repair may swap a late cell's threshold. The capped threshold's share is brought
# back under its aim after each repair (vt_recover.tcl).
set_opt_config -keep_sizing_vt 0
