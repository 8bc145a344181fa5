# BUMPS
set bump_pitch 50.0          ;# each rail
set pad_size 16.0

# Each rail's bumps form a square lattice, the VSS lattice offset by half a pitch both ways from the VDD
# lattice, and the whole is centred on the core.
proc bump_sites {core_lx core_ly core_ux core_uy} {
    global bump_pitch pad_size
    set half [expr {$bump_pitch / 2}]
    set columns [expr {int(floor(($core_ux - $core_lx - $pad_size) / $half)) + 1}]
    set rows [expr {int(floor(($core_uy - $core_ly - $pad_size) / $half)) + 1}]
    set x0 [expr {($core_lx + $core_ux - ($columns - 1) * $half) / 2}]
    set y0 [expr {($core_ly + $core_uy - ($rows - 1) * $half) / 2}]
    set sites [dict create VDD {} VSS {}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            if {$column % 2 != $row % 2} continue
            set net [expr {$column % 2 ? "VSS" : "VDD"}]
            dict lappend sites $net [list [expr {$x0 + $column * $half}] [expr {$y0 + $row * $half}]]
        }
    }
    return $sites
}
