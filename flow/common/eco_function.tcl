# LIBRARIES AND CORNERS
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(FLOW_DONT_USE)

# DESIGN
read_db $::env(FLOW_ECO_SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FLOW_ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Both corners take the routed layout's extraction. The kit has one set of RC rules.
define_process_corner -ext_model_index 0 X
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(FLOW_ECO_RESULTS) $name.spef]
    write_spef $spef
    read_spef $spef
}
extract eco_before
utl::info FLW 70 [format "before the ECO: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# STARTING POINT
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# EDIT
# The plan lists the cells of the base that the change leaves without a load, the cells of the revised
# netlist that no net of the base can stand for, and the pins that move to the revised logic.
source $::env(FLOW_ECO_PLAN)
remove_fillers
global_route -start_incremental -allow_congestion

set changed_nets {}
proc find_or_create_net {name} {
    global block changed_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    dict set changed_nets $name 1
    return $net
}

foreach entry $eco_connect {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [find_or_create_net $net_name]
}

set removed_x 0
set removed_y 0
set slots {}
foreach name $eco_remove {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { utl::error FLW 71 "$name can't be removed" }
    lassign [$inst getLocation] x y
    lappend slots [list $x $y]
    set removed_x [expr {$removed_x + $x}]
    set removed_y [expr {$removed_y + $y}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set changed_nets [[$iterm getNet] getName] 1 }
    }
    odb::dbInst_destroy $inst
}
set count [expr {max(1, [llength $eco_remove])}]
set centre [list [expr {$removed_x / $count}] [expr {$removed_y / $count}]]

set added {}
foreach entry $eco_add {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 72 "no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $connections {
        [$inst findITerm $pin] connect [find_or_create_net $net_name]
    }
    lappend added $inst
}

# Nets left with no pin go, and the rest of the touched nets lose their wires.
set rerouted {}
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    lappend rerouted $name
}
global_connect
utl::info FLW 73 "[llength $eco_remove] cells removed, [llength $added] added, [llength $eco_connect] pins moved"

# PLACEMENT
# New cells start where their fixed neighbours pull them, and legalization then finds them free sites while
# every other instance is locked.
set position [dict create]
foreach inst $added { dict set position [$inst getName] $centre }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
# The pull alone gathers the new logic in a heap, which legalization then scatters. Each new cell takes
# instead the nearest free place of a removed cell, the cells furthest from the heap's centre first, so
# that the new logic spreads over the area that the old logic held.
set order {}
foreach inst $added {
    lassign [dict get $position [$inst getName]] x y
    lappend order [list [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}] $inst $x $y]
}
foreach entry [lsort -real -decreasing -index 0 $order] {
    lassign $entry distance inst x y
    if {[llength $slots]} {
        set best 0
        set best_distance inf
        set index 0
        foreach slot $slots {
            set d [expr {abs([lindex $slot 0] - $x) + abs([lindex $slot 1] - $y)}]
            if {$d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        lassign [lindex $slots $best] x y
        set slots [lreplace $slots $best $best]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Every instance of the base and every net that the edit left alone is held, so that repair works on the
# revised logic alone. With the whole design open, an earlier trial buffered equalizer paths that the
# placement estimate read as late, and they came out 45 ps late once routed.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend locked $inst
}
# The gates of the base that drive nets of the new logic, which now carry more load, may be resized.
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        $inst setDoNotTouch 0
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# Timing-driven placement then moves the new cells alone, the rest being fixed. Without it the new logic
# missed setup by 230 ps on global routes and repair left 60 to 100 ps; with it 21 ps before repair.
global_placement -incremental -timing_driven
detailed_placement
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# REPAIR
# On the global routes of the new nets and the routed wires of the rest. Each round after detailed routing
# repairs what extraction still shows late, and routes the nets that it changed again.
proc report_slack {title} {
    utl::info FLW 74 [format "%s: setup %.1f ps, hold %.1f ps" $title [sta::worst_slack -max] [sta::worst_slack -min]]
}
# The new logic is a few hundred cells on a path that the base had closed with 24 ps in hand, so repair
# may spend area freely and rebuild its cones from the nets around them.
set_opt_config -effort high -area_per_period 30 -close_reachable 1 -keep_cones 0
proc repair_new_logic {} {
    repair_design
    repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
    repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
}
proc changed_since {before} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isFiller]} continue
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] x y orient master
            if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq [list $x $y $orient $master]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
        }
    }
    return [dict keys $names]
}
proc snapshot {} {
    global block
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}
proc reroute {names} {
    global block
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}

global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "placed, on global routes"
set placed [snapshot]
repair_new_logic
report_slack "after repair, on global routes"
report_checks -path_delay max -fields {fanout cap slew} -digits 1
detailed_placement
set touched [changed_since $placed]
reroute $touched
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_ECO_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
extract eco_routed
report_slack "routed"
for {set round 1} {$round <= 2 && [sta::worst_slack -max] < 0} {incr round} {
    set routed [snapshot]
    global_route -start_incremental -allow_congestion
    repair_new_logic
    detailed_placement
    set names [changed_since $routed]
    reroute $names
    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_ECO_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
    extract eco_routed
    report_slack "routed after repair round $round"
    set touched [lsort -unique [concat $touched $names]]
}
foreach inst $locked {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
}
foreach net $held_nets { $net setDoNotTouch 0 }
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set rerouted [lsort -unique [concat $rerouted $touched]]

# RESULT
extract eco_after
report_slack "after the ECO, routed and filled"

# Counts over the start's instances, fill, decap, tap cells and macros aside
proc physical_only {master} {
    expr {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[[ord::get_db] findMaster $master] getType] eq "BLOCK"}
}
set counted 0
set moved 0
set resized 0
set swapped 0
set removed 0
dict for {name place} $before {
    lassign $place x y orient master
    if {[physical_only $master]} continue
    incr counted
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; continue }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved }
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    regsub {_ASAP7_75t_[A-Z]+$} $now {} now_function
    regsub {_ASAP7_75t_[A-Z]+$} $master {} old_function
    if {$now_function eq $old_function} { incr swapped } else { incr resized }
}
set planned 0
set repair 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [dict exists $before [$inst getName]]} continue
    if {[string match $::env(FLOW_ECO_PREFIX)_* [$inst getName]]} { incr planned } else { incr repair }
}
set out [open $::env(FLOW_ECO_REPORT) w]
puts $out [format "%-28s %d" "instances before" $counted]
puts $out [format "%-28s %d" "instances moved" $moved]
puts $out [format "%-28s %.3f" "moved share (%)" [expr {100.0 * $moved / $counted}]]
puts $out [format "%-28s %d" "cells removed" $removed]
puts $out [format "%-28s %d" "cells added" [expr {$planned + $repair}]]
puts $out [format "%-28s %d" "  of the revised logic" $planned]
puts $out [format "%-28s %d" "  by repair" $repair]
puts $out [format "%-28s %d" "cells resized" $resized]
puts $out [format "%-28s %d" "thresholds swapped" $swapped]
puts $out [format "%-28s %d" "pins moved" [llength $eco_connect]]
puts $out [format "%-28s %d" "nets routed again" [llength $rerouted]]
puts $out [format "%-28s %.1f" "setup wns (ps)" [sta::worst_slack -max]]
puts $out [format "%-28s %.1f" "hold wns (ps)" [sta::worst_slack -min]]
close $out
write_db $::env(FLOW_ECO_RESULTS)/5_route.odb
write_sdc $::env(FLOW_ECO_RESULTS)/5_route.sdc
