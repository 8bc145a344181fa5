source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps feed the top's own cells in the strips and channels, and M7 straps join them to
# the mesh; stacked vias from M6 straight to M8 were mostly dropped for spacing, which left the strips on
# a few dozen vias. M5 to M7 stand at 2.7 um, where the east strip's merge logic read 10 mV at 5.4 um.
# M8 and M9 cover the whole die and carry every partition's current from the bumps. The
# M9 pair pitch divides the bump pitch into an odd number of steps, so a VDD strap runs through the centre
# of every VDD pad and a VSS strap through every VSS pad.
set mesh_pitch [expr {$bump_pitch / 9}]
set mesh_width 1.6
set first_vdd [lindex [dict get [bump_sites $core_lx $core_ly $core_ux $core_uy] VDD] 0]
set column_offset [expr {fmod([lindex $first_vdd 0] - $core_lx - $mesh_width / 2, $mesh_pitch)}]
set row_offset [expr {fmod([lindex $first_vdd 1] - $core_ly - $mesh_width / 2, $mesh_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $row_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $column_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# The partition grid puts M7 straps over each partition at 2.7 um and joins them to its M6 supply pins at
# every crossing. At 5.4 um the drop over the partitions read 17.3 mV, and 15.6 mV at 2.7 um. The clock
# trunk keeps its M7 track between two straps above the partitions' clock pins.
define_pdn_grid -name partition -macro -cells str_carrier -voltage_domains CORE -starts_with POWER -halo 1.0
add_pdn_stripe -grid partition -layer M7 -width 0.544 -pitch 2.7 -offset 1.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

# MERGE BUFFERS
# The macros' supply pins run across them on M4. The core grid's M5 straps crossed each macro twice and
# left 18.7 mV of drop at the macros, so the macro grid adds 0.312 um M5 straps at 1.08 um, joined to the
# pins below and the M6 straps above.
define_pdn_grid -name merge_buffer -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid merge_buffer -layer M5 -width 0.312 -spacing 0.228 -pitch 1.08 -offset 0.3
add_pdn_connect -grid merge_buffer -layers {M4 M5}
add_pdn_connect -grid merge_buffer -layers {M5 M6}
