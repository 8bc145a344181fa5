# SETUP CLOSURE ON THE ROUTED LAYOUT
# The last few ps of setup are taken on the routed layout, on its own extraction. Each endpoint under the
# margin has the cells of its worst path, slowest stage first, changed to the twin of the fast threshold
# or to a stronger cell of the same function, whichever gives the endpoint the most. A stronger cell is
# taken only where its row has room beside it, so that no other cell moves. A change stays only if the
# worst setup slack does not fall and hold keeps its floor.
global route_families route_fast_suffix
set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(FLOW_VT_TWIN) route_fast_suffix slow_suffix
set margin $::env(FLOW_ROUTE_SETUP_MARGIN)
set share_cap $::env(FLOW_ROUTE_VT_CAP)

proc route_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

proc route_late {} {
    set skip [expr {[info exists ::env(FLOW_ROUTE_SKIP)] ? $::env(FLOW_ROUTE_SKIP) : ""}]
    lmap pin [all_registers -data_pins] {
        if {$skip ne "" && [string match $skip [get_full_name [$pin instance]]]} continue
        if {[get_property $pin slack_max] < $::env(FLOW_ROUTE_SETUP_MARGIN)} { set pin } else continue
    }
}

proc route_report {title} {
    utl::info FLW 90 [format "%s: setup %.1f ps (%d endpoints under the margin), hold %.1f ps" $title \
        [sta::worst_slack -max] [llength [route_late]] [sta::worst_slack -min]]
}

route_extract 5_2_route_close
set hold_floor [expr {min([sta::worst_slack -min], $::env(FLOW_ROUTE_HOLD_MARGIN))}]
route_report "routed"

# CELL FAMILIES
# Cells of one function differ in drive and threshold only, as NAND2x1p5_ASAP7_75t_SL does.
set pattern {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$}
set route_families {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {![regexp $pattern [$master getName]]} continue
        set barred 0
        foreach barred_name $::env(FLOW_DONT_USE) {
            if {[string match $barred_name [$master getName]]} { set barred 1 }
        }
        if {$barred} continue
        regexp $pattern [$master getName] -> function
        dict lappend route_families $function $master
    }
}

# The same function at the same or the fast threshold, at least as wide, with the same pins. A flop takes
# only its twin, and only where the level allows it.
proc route_candidates {master} {
    upvar #0 route_families families route_fast_suffix fast_suffix
    if {[$master isSequential]} {
        if {![info exists ::env(FLOW_ROUTE_FLOP_TWIN)] || [string match *$fast_suffix [$master getName]]} { return {} }
        regsub {_ASAP7_75t_(SL|L|R)$} [$master getName] $fast_suffix name
        set twin [[ord::get_db] findMaster $name]
        return [expr {$twin eq "NULL" ? {} : [list $twin]}]
    }
    if {![regexp {^(.+?)x(p?[0-9]+(?:p[0-9]+)?f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> function drive vt]} {
        return {}
    }
    if {![dict exists $families $function]} { return {} }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set found {}
    foreach other [dict get $families $function] {
        if {$other eq $master || [$other getWidth] < [$master getWidth]} continue
        regexp {_ASAP7_75t_(SL|L|R)$} [$other getName] -> other_vt
        if {$other_vt ne $vt && "_ASAP7_75t_$other_vt" ne $fast_suffix} continue
        if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
        lappend found $other
    }
    return $found
}

# HELD CELLS
# Cells that drive a clock, and macros, keep their cell.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set held [$inst getName] 1; continue }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} { dict set held [$inst getName] 1 }
    }
}

# ROWS
# Each row's cells in order, to find the room beside a cell.
set rows {}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
}
set cells 0
set fast 0
set before {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    incr cells
    if {[string match *$route_fast_suffix [$master getName]]} { incr fast }
    dict set before [$inst getName] [$master getName]
}
dict for {y list} $rows { dict set rows $y [lsort -integer -index 0 $list] }

# Where the cell can take the width, as its new lower-left x, or "" if its row has no room.
proc route_room {inst width} {
    upvar rows rows row_ends row_ends
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $row_ends $y]} { return "" }
    # Rows are cut around the macros, so the cell's own segment bounds it.
    set left ""
    foreach segment [dict get $row_ends $y] {
        lassign $segment start end
        if {$start <= [$box xMin] && [$box xMax] <= $end} { set left $start; set right $end }
    }
    if {$left eq ""} { return "" }
    foreach entry [dict get $rows $y] {
        lassign $entry low high name
        if {$name eq [$inst getName]} continue
        if {$high <= [$box xMin]} { set left [expr {max($left, $high)}] }
        if {$low >= [$box xMax]} { set right [expr {min($right, $low)}] }
    }
    if {[$box xMin] + $width <= $right} { return [$box xMin] }
    if {[$box xMax] - $width >= $left} { return [expr {[$box xMax] - $width}] }
    return ""
}

proc route_move {inst x} {
    upvar rows rows
    set box [$inst getBBox]
    set y [$box yMin]
    $inst setLocation $x [lindex [$inst getLocation] 1]
    set box [$inst getBBox]
    dict set rows $y [lmap entry [dict get $rows $y] {
        if {[lindex $entry 2] eq [$inst getName]} { list [$box xMin] [$box xMax] [$inst getName] } else { set entry }
    }]
}

# CHANGES
global_route -start_incremental -allow_congestion
set changes 0
for {set round 0} {$round < 4} {incr round} {
    set late [route_late]
    if {![llength $late]} break
    set changed 0
    foreach pin $late {
        if {[get_property $pin slack_max] >= $margin} continue
        set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
        if {$path eq ""} continue
        set stages {}
        set previous 0.0
        foreach point [$path points] {
            set time [$point arrival]
            set delay [expr {$time - $previous}]
            set previous $time
            set stage_pin [$point pin]
            if {[$stage_pin is_top_level_port] || [sta::pin_direction $stage_pin] ne "output"} continue
            set inst [sta::sta_to_db_inst [$stage_pin instance]]
            if {[dict exists $held [$inst getName]]} continue
            lappend stages [list $delay $inst]
        }
        lappend stages [list 0.0 [sta::sta_to_db_inst [$pin instance]]]
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            set slack [get_property $pin slack_max]
            if {$slack >= $margin} break
            set inst [lindex $stage 1]
            set old [$inst getMaster]
            set old_x [lindex [$inst getLocation] 0]
            set worst [sta::worst_slack -max]
            set best [list $slack $old $old_x]
            foreach other [route_candidates $old] {
                set to_fast [expr {[string match *$route_fast_suffix [$other getName]] &&
                                   ![string match *$route_fast_suffix [$old getName]]}]
                if {$to_fast && $fast >= $share_cap * $cells / 100.0} continue
                set x $old_x
                if {[$other getWidth] != [$old getWidth]} {
                    set x [route_room $inst [$other getWidth]]
                    if {$x eq ""} continue
                }
                $inst swapMaster $other
                $inst setLocation $x [lindex [$inst getLocation] 1]
                set gain [get_property $pin slack_max]
                if {$gain > [lindex $best 0] + 0.05 && [sta::worst_slack -max] >= min($worst, $margin) - 0.01 &&
                    [sta::worst_slack -min] >= $hold_floor} {
                    set best [list $gain $other $x]
                }
                $inst setLocation $old_x [lindex [$inst getLocation] 1]
            }
            lassign $best gain master x
            $inst swapMaster $master
            route_move $inst $x
            if {$master ne $old} {
                if {[string match *$route_fast_suffix [$master getName]] && ![string match *$route_fast_suffix [$old getName]]} {
                    incr fast
                }
                incr changed
            }
        }
    }
    incr changes $changed
    route_report "round [expr {$round + 1}], $changes changes"
    if {!$changed} break
}

# ROUTING
# Every other cell stays in place. Only a twin of another threshold keeps its pins, so every other
# changed cell's nets lose their wires, even where the new cell is as wide as the old.
set resized {}
set swapped 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [[$inst getMaster] getName]} continue
    regsub {_ASAP7_75t_(SL|L|R)$} [dict get $before $name] {} old_cell
    regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} new_cell
    if {$old_cell eq $new_cell} {
        incr swapped
        continue
    }
    lappend resized $name
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
check_placement
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# Incremental global routing also takes up the nets of cells that only changed threshold, so the router
# runs whenever anything changed.
global_route -end_incremental
if {$changes} {
    detailed_route {*}$::all_args
}

# RESULT
route_extract 5_2_route_closed
route_report "closed"
set out [open $::env(REPORTS_DIR)/route_close.txt w]
puts $out [format "%-28s %.1f" "setup wns (ps)" [sta::worst_slack -max]]
puts $out [format "%-28s %.1f" "hold wns (ps)" [sta::worst_slack -min]]
puts $out [format "%-28s %d" "endpoints under margin" [llength [route_late]]]
puts $out [format "%-28s %d" "thresholds swapped" $swapped]
puts $out [format "%-28s %d" "cells resized in place" [llength $resized]]
puts $out [format "%-28s %d" "nets routed again" [dict size $nets]]
puts $out [format "%-28s %.2f" "fast threshold share (%)" [expr {100.0 * $fast / $cells}]]
puts $out ""
foreach name [lsort [dict keys $before]] {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne [dict get $before $name]} { puts $out "$name [dict get $before $name] $now" }
}
close $out
