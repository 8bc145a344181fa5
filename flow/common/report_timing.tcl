foreach lib [expr {[info exists ::env(FLOW_LIBS)] ? $::env(FLOW_LIBS) : $::env(LIB_FILES)}] { read_liberty $lib }
read_db $::env(FLOW_ODB)
# A built tree carries the port budgets from the mean clock arrival, and the clocks are propagated.
set tree [expr {[info exists ::env(FLOW_TREE)] && $::env(FLOW_TREE)}]
if {$tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if {$tree} { set_propagated_clock [all_clocks] }
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

set report [open $::env(FLOW_REPORT) w]
proc figure {name value} {
    puts $::report [format "%-28s %s" $name $value]
}

# SUMMARY
figure "setup wns (ps)" [format %.1f [sta::worst_slack -max]]
figure "setup tns (ps)" [format %.1f [sta::total_negative_slack -max]]
figure [expr {$tree ? "hold wns (ps)" : "hold wns (ps, no tree)"}] [format %.1f [sta::worst_slack -min]]

set counts [dict create]
set flops 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} { set flavour other }
    dict incr counts $flavour
    if {[$master isSequential]} { incr flops }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
figure "standard cells" $cells
figure "sequential cells" $flops
figure "cell area (um2)" [format %.1f [expr {$area / $dbu / $dbu}]]
dict for {flavour count} $counts {
    figure "share $flavour (%)" [format %.2f [expr {100.0 * $count / $cells}]]
}
close $report

# PATHS
set report [open $::env(FLOW_REPORT) a]
puts $report "\nWorst endpoints"
close $report
report_checks -path_delay max -group_path_count 40 -format end >> $::env(FLOW_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORT)

# WORST SLACK BY UNIT
set worst [dict create]
set worst_pin [dict create]
set late [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e29} continue
    set unit [lindex [split [get_full_name $pin] .] 0]
    if {![string match u_* $unit]} { set unit (top) }
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_pin $unit $pin
    }
    if {$slack < 0} { dict incr late $unit }
}
set report [open $::env(FLOW_REPORT) a]
puts $report "\nWorst slack by unit (ps), failing endpoints, and the worst path's start and end"
foreach {unit slack} [lsort -stride 2 -index 1 -real $worst] {
    set path [lindex [find_timing_paths -to [dict get $worst_pin $unit] -path_delay max] 0]
    puts $report [format "%-16s %8.1f %6d  %s -> %s" $unit $slack \
        [expr {[dict exists $late $unit] ? [dict get $late $unit] : 0}] \
        [get_full_name [$path startpoint]] [get_full_name [dict get $worst_pin $unit]]]
}
close $report
