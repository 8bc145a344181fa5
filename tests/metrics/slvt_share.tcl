source [file join [file dirname [info script]] read_layout.tcl]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master]} continue
    incr cells
    if {[string match $::env(METRIC_SLVT_CELLS) [$master getName]]} { incr slvt }
}

held [expr {$cells > 0}] "$cells cells in [file tail $::env(METRIC_DEF)]"
set share [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
figure slvt_pct [format %.2f $share]
held [expr {$cells > 0 && $share <= $::env(METRIC_SLVT_LIMIT)}] \
    [format "%d SLVT cells, %.2f%% of all, limit %s%%" $slvt $share $::env(METRIC_SLVT_LIMIT)]
verdict "slvt share"
