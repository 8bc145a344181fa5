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
set macro_gap $macro_grid_y
set merge_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    if {![regexp {merge\D*(\d+)} [$inst getName] -> index]} {
        utl::error FLW 3 "merge buffer [$inst getName] names no carrier"
    }
    dict lappend merge_insts $index $inst
}

# The pins' column is moved off the M5 tracks, with the nearest track 2 nm west of it. With a track through
# the column the router reached every pin from above on that one track, and neighbouring pins' vias and
# jogs collided (2,800 markers); off the track each pin is reached along its own M4 track.
# The column also keeps off the M7 tracks: it stands one macro grid step past a multiple of 1.728 um (four
# grid steps, 36 M5 and 27 M7 pitches). A column 2 nm from an M7 track left 121 markers in the pins' vias.
set column_shift 0.014
set column_grid 1.728
dict for {index insts} $merge_insts {
    set master [[lindex $insts 0] getMaster]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
    set x [snap_down [expr {$core_ux - $macro_inset - $macro_width}] $macro_grid_x]
    set x [expr {[snap_down [expr {$x - $macro_grid_x}] $column_grid] + $macro_grid_x + $column_shift}]
    lassign [carrier_origin $index] carrier_x carrier_y
    set step [snap_up [expr {$macro_height + $macro_gap}] $macro_grid_y]
    set stack_height [expr {([llength $insts] - 1) * $step + $macro_height}]
    set y [snap_down [expr {$carrier_y + ($carrier_height + $stack_height) / 2 - $macro_height}] $macro_grid_y]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y - $step}]
    }
}

# LINK PORT REGISTERS
# The decoder link's budgets leave no time for a wire across the east strip, so the registers that drive
# the dec_ outputs and take the dec_credit inputs are held to the band between the macro column and the
# east core edge, level with the centred dec_ pins.
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend found $inst
                    continue
                }
                foreach other [$inst getITerms] {
                    set direction [expr {[$bterm getIoType] eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$direction && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        if {[llength $found]} break
        set nets $next
    }
    return $found
}

set registers {}
foreach bterm [$block getBTerms] {
    if {[string match dec_* [$bterm getName]]} { lappend registers {*}[port_registers $bterm] }
}
set registers [lsort -unique $registers]

set band_lx [expr {$core_ux - $macro_inset + $::env(MACRO_ROWS_HALO_X)}]
set band_half_height 50.0
set die_cy [expr {double([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2 / $dbu}]
set region [odb::dbRegion_create $block link_ports]
odb::dbBox_create $region [expr {round($band_lx * $dbu)}] [expr {round(($die_cy - $band_half_height) * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round(($die_cy + $band_half_height) * $dbu)}]
set group [odb::dbGroup_create $region link_ports]
foreach inst $registers { $group addInst $inst }
utl::info FLW 5 "[llength $registers] link port registers held to the east band"
