# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 and M6. The M6 straps are the partition's supply pins,
# which the top's M7 straps cross. Both stand at 2.7 um, half the first pitch, which halves the current of
# each rail tap, M5 segment and M5-M6 via (doc/plan.rst, Power grid).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The buffer macros have their supply pins on M4, across their width. The core's M5 straps cross a macro
# only once or twice, which left 1.7% of static drop at the macros, so the macro grid adds its own M5
# straps at a fine pitch, joined to the M4 pins below and the M6 straps above. The macro's current leaves
# its thin M4 pins at their east end, so these straps are wide enough for three cuts on each pin.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $::env(FLOW_MACRO_HALO)
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
