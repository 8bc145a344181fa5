# INPUT BUFFER MACROS
# The two buffer macros stand one above the other, centred on the core's height and a fixed inset from the
# west edge. They are mirrored so that their pins, which the view puts on its west edge, face east towards
# the read window and the interpolators.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]

# The macros stand one halo apart, since their edge shapes on M4 would otherwise break the spacing rule.
set gap [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
set stack [expr {-$gap}]
foreach inst $macros { incr stack [expr {[[$inst getMaster] getHeight] + $gap}] }
set core_height [expr {[$core yMax] - [$core yMin]}]
set bottom [expr {[$core yMin] + (($core_height - $stack) / 2 / $row_height) * $row_height}]
set left [expr {[$core xMin] + round($::env(FLOW_MACRO_INSET) * $dbu / $site_width) * $site_width}]

# Each macro's origin is put on the M4 track pitch, so that its pins, on M4 at the tracks' offset inside
# the view, lie on tracks.
set m4_pitch [expr {round(0.048 * $dbu)}]
set top [expr {$bottom + $stack}]
foreach inst $macros {
    set top [expr {$top - [[$inst getMaster] getHeight]}]
    set top [expr {($top / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [$inst getName] -location [list [expr {double($left) / $dbu}] [expr {double($top) / $dbu}]] \
        -orientation MY -exact
    $inst setPlacementStatus FIRM
    set top [expr {$top - $gap}]
}

# HOLD BUFFER BAND
# The macro inputs need about 50 ps of hold at every corner. A soft blockage keeps a band east of the pins
# free of logic in global placement, and leaves it to the buffers that repair puts there later.
set right [expr {$left + [[[lindex $macros 0] getMaster] getWidth] + round($::env(FLOW_MACRO_HALO) * $dbu)}]
set band [odb::dbBlockage_create $block $right $bottom [expr {$right + round($::env(FLOW_HOLD_BAND) * $dbu)}] \
    [expr {$bottom + $stack}]]
$band setSoft
