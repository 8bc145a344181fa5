# STRAP GAPS AT THE MERGE BUFFER PINS
# The core grid's M6 straps cross the merge buffers' pin column, and a pin under a strap has no way up
# from its M4 track's end beside the macro (the last 25 router markers). Each M6 strap is cut for 1 um over
# the column. Its pieces keep their vias to the M5 and M7 straps on both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_gap [expr {round(0.5 * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    lappend columns [list [expr {[$box xMin] - $half_gap}] [$box yMin] [expr {[$box xMin] + $half_gap}] [$box yMax]]
}

set cut 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set vias {}
        foreach box [$swire getWires] {
            if {[$box isVia]} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
            foreach column $columns {
                lassign $column gap_lx column_ly gap_ux column_uy
                if {[$box xMin] >= $gap_lx || [$box xMax] <= $gap_ux} continue
                if {[$box yMax] <= $column_ly || [$box yMin] >= $column_uy} continue
                set blocked 0
                foreach via $vias {
                    lassign $via via_lx via_ly via_ux via_uy
                    if {$via_ux > $gap_lx && $via_lx < $gap_ux && $via_uy > [$box yMin] && $via_ly < [$box yMax]} {
                        set blocked 1
                    }
                }
                if {$blocked} continue
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $lx $ly $gap_lx $uy $shape
                odb::dbSBox_create $swire $layer $gap_ux $ly $ux $uy $shape
                incr cut
                break
            }
        }
    }
}
utl::info FLW 60 "$cut M6 straps cut over the merge buffer pins"

source [file join [file dirname [info script]] power_sources.tcl]
