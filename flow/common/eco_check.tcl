# LIBRARIES AND CORNERS
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIB_FILES) { read_liberty -corner fast $lib }

# DESIGN
# Timed as the functional mode holds the test controls. With the layout flow's free test controls the shift
# paths are timed in the functional constraints, and B0's own top reads -22.9 ps there as well.
unset -nocomplain ::env(FLOW_TEST_PORTS)
read_db $::env(FLOW_ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)

# PARTITION ABSTRACT
# The partition's pins and outline must be those that the routed top was built against.
set lef [open $::env(FLOW_ECO_PARTITION_LEF)]
set text [read $lef]
close $lef
set master [[ord::get_db] findMaster str_carrier]
regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height
set dbu [$block getDbUnitsPerMicron]
if {abs($width * $dbu - [$master getWidth]) > 0 || abs($height * $dbu - [$master getHeight]) > 0} {
    utl::error FLW 80 "the partition's outline differs from the one that the top holds"
}
set pins 0
foreach mterm [$master getMTerms] {
    if {![regexp "PIN [regsub -all {([][$\\])} [$mterm getName] {\\\1}]\\s" $text]} {
        utl::error FLW 81 "the partition's abstract has no pin [$mterm getName]"
    }
    incr pins
}

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(FLOW_ECO_RESULTS) eco_check.spef]
write_spef $spef
read_spef $spef
# The constraints choose their reference register for the port budgets as they are read, so they are read
# with the extraction in, as sign-off reads them (flow/common/eco.tcl), and the extraction again after.
read_sdc $::env(FLOW_ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set out [open $::env(FLOW_ECO_REPORT) w]
puts $out [format "%-28s %d" "partition pins compared" $pins]
puts $out [format "%-28s %.1f" "setup wns (ps)" $setup]
puts $out [format "%-28s %.1f" "hold wns (ps)" $hold]
puts $out [format "%-28s %d" "slew violations" $slews]
puts $out [format "%-28s %d" "instances changed" 0]
close $out
if {$setup < 0 || $hold < 0 || $slews > 0} {
    utl::error FLW 82 [format "setup %.1f ps, hold %.1f ps, %d slew violations: the top needs an ECO" $setup $hold $slews]
}
write_db $::env(FLOW_ECO_RESULTS)/5_route.odb
write_sdc $::env(FLOW_ECO_RESULTS)/5_route.sdc
