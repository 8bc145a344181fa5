set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set carrier_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "str_carrier"} {
        if {![regexp {u_carrier(\d+)$} [$inst getName] -> index]} {
            utl::error FLW 1 "partition [$inst getName] is not named u_carrierN"
        }
        dict set carrier_insts $index $inst
    }
}
set carrier_master [[lindex [dict values $carrier_insts] 0] getMaster]
set carrier_width [expr {double([$carrier_master getWidth]) / $dbu}]
set carrier_height [expr {double([$carrier_master getHeight]) / $dbu}]
source [file join [file dirname [info script]] plan.tcl]
set core [$block getCoreArea]
if {abs([$core xMin] - round($core_lx * $dbu)) > 1 || abs([$core yMax] - round($core_uy * $dbu)) > 1} {
    utl::error FLW 4 "the core area differs from the floorplan's outline"
}
if {[dict size $carrier_insts] != $carriers} {
    utl::error FLW 2 "found [dict size $carrier_insts] partitions, the floorplan holds $carriers"
}

dict for {index inst} $carrier_insts {
    lassign [carrier_origin $index] x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

# MERGE BUFFERS
# Each carrier's two macros stand one above the other, level with the partition's centre, in one column
# inside the east core edge. The LEF puts every signal pin on the west edge, so R0 faces them towards
# the merge logic.
set macro_gap 2.16
set merge_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {merge\D*(\d+)} [$inst getName] -> index]} {
        utl::error FLW 3 "merge buffer [$inst getName] names no carrier"
    }
    dict lappend merge_insts $index $inst
}

dict for {index insts} $merge_insts {
    set master [[lindex $insts 0] getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set x [snap_down [expr {$core_ux - $macro_inset - $macro_width - $core_lx}] $site_width]
    set x [expr {$core_lx + $x}]
    lassign [carrier_origin $index] carrier_x carrier_y
    set stack_height [expr {[llength $insts] * $macro_height + ([llength $insts] - 1) * $macro_gap}]
    set y [expr {$carrier_y + ($carrier_height - $stack_height) / 2 + $stack_height - $macro_height}]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        set y_row [expr {$core_ly + [snap_down [expr {$y - $core_ly}] $row_height]}]
        place_macro -macro_name [$inst getName] -location [list $x $y_row] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y - $macro_height - $macro_gap}]
    }
}
