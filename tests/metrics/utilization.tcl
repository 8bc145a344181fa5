source [file join [file dirname [info script]] read_layout.tcl]

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set filled 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set filled [expr {$filled + [area_of $master]}]
}

set utilization [expr {$core_area > 0 ? 100.0 * $filled / $core_area : 0.0}]
set target $::env(METRIC_UTILIZATION)
set tolerance $::env(METRIC_UTILIZATION_TOLERANCE)
figure utilization_pct [format %.2f $utilization]
held [expr {abs($utilization - $target) <= $tolerance}] \
    [format "cells, taps and macros fill %.1f of %.1f um2 of core in %s, %.2f%% against %s%% +- %s" \
        $filled $core_area [file tail $::env(METRIC_DEF)] $utilization $target $tolerance]
verdict "utilization"
