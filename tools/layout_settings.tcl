# REPAIR PRICE
# The router's repair weighs area against period. A level with room left in its rows names a higher price
# for speed in FLOW_AREA_PER_PERIOD.
if {[info exists ::env(FLOW_AREA_PER_PERIOD)] && $::env(FLOW_AREA_PER_PERIOD) ne ""} {
    set_opt_config -area_per_period $::env(FLOW_AREA_PER_PERIOD)
}
