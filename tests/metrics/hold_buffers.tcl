source [file join [file dirname [info script]] read_layout.tcl]

# Hold repair runs with and after the clock tree, so an earlier stage has nothing to judge.
set stage [file tail $::env(METRIC_DEF)]
if {[regexp {^[123]_} $stage]} {
    held 0 "$stage comes before the clock tree and its hold repair"
}

# Hold repair names each cell it adds hold followed by a number.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_cell $master]} continue
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp $::env(METRIC_HOLD_NAMES) [$inst getName]]} {
        set hold_area [expr {$hold_area + [area_of $master]}]
        incr hold_cells
    }
}

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
figure hold_buffer_area_pct [format %.2f $share]
held [expr {$cell_area > 0 && $share < $::env(METRIC_HOLD_LIMIT)}] \
    [format "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under %s%%" \
        $hold_cells $hold_area $cell_area $share $::env(METRIC_HOLD_LIMIT)]
verdict "hold buffers"
