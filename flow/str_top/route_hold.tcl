# HOLD AT THE DECODER CREDIT INPUTS
# The credit inputs come out of routing 6 to 8 ps short of hold at FF, since the repair at global route
# mends only ends that fail there (grt_repair.tcl) and routing then takes a few ps. Sign-off read -4.9 ps
# on such a layout (run S8). On the routed layout each register behind a credit input gets delay cells at
# its data pin until its hold slack here reaches the target. Only these pins change, so the route is
# repaired incrementally.
set block [ord::get_db_block]
set target $::env(FLOW_PORT_HOLD_TARGET)
set delay_masters [lmap name $::env(FLOW_PORT_HOLD_CELL) { [ord::get_db] findMaster $name }]
set delay_master [lindex $delay_masters 0]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_hold.spef
read_spef $::env(RESULTS_DIR)/5_2_route_hold.spef

# The data pins of the registers that the credit inputs reach through logic.
set pins {}
set nets {}
foreach bterm [$block getBTerms] {
    if {[string match $::env(FLOW_PORT_HOLD_PORTS) [$bterm getName]]} { lappend nets [$bterm getNet] }
}
set seen {}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} { lappend pins $iterm; continue }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
            }
        }
    }
    set nets $next
}

global_route -start_incremental -allow_congestion
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
# With several delay cells listed, each added cell takes the listed cell that gives the register the most
# setup slack once hold reaches the target, trying every mix of the cells added so far. Where no mix
# reaches it, the mix with the most hold stays and one more cell is added.
proc port_hold_mix {iterm cells} {
    upvar delay_masters masters target target
    set pin [sta::db_to_sta_pin $iterm]
    set mixes [list {}]
    foreach cell $cells {
        set longer {}
        foreach mix $mixes { foreach master $masters { lappend longer [list {*}$mix $master] } }
        set mixes $longer
    }
    set best ""
    foreach mix $mixes {
        foreach cell $cells master $mix { $cell swapMaster $master }
        set hold [get_property $pin slack_min]
        set score [expr {$hold >= $target ? [get_property $pin slack_max] : $hold - 1e6}]
        if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $mix] }
    }
    foreach cell $cells master [lindex $best 1] { $cell swapMaster $master }
}

foreach iterm $pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set cells {}
    for {set count 0} {$count < 4} {incr count} {
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
        utl::info FLW 82 [format "%s: hold %.1f ps with %d delay cells" $name $slack $count]
        if {$slack >= $target} break
        lassign [$iterm getAvgXY] found x y
        set dbu [$block getDbUnitsPerMicron]
        set cell [insert_buffer -buffer_cell [$delay_master getName] -load_pins [list [sta::db_to_sta_pin $iterm]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name port_hold -net_name port_hold_net]
        if {[llength $delay_masters] > 1} {
            lappend cells [sta::sta_to_db_inst $cell]
            port_hold_mix $iterm $cells
        }
    }
    if {[llength $cells]} {
        utl::info FLW 83 [format "%s: %s, setup %.1f ps" $name [join [lmap cell $cells { [$cell getMaster] getName }] " "] \
            [get_property [sta::db_to_sta_pin $iterm] slack_max]]
    }
    utl::info FLW 80 [format "%s: hold %.1f ps after %d delay cells" $name \
        [get_property [sta::db_to_sta_pin $iterm] slack_min] $count]
}
# DELAY AT LISTED OUTPUTS
# Outputs whose hold is counted from the mean clock arrival in flat timing, and that have a whole shift
# period for setup, take a buffer at their pin.
if {[info exists ::env(FLOW_PORT_DELAY_OUTPUTS)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach port [get_ports $::env(FLOW_PORT_DELAY_OUTPUTS)] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $::env(FLOW_PORT_DELAY_CELL) -net [[$bterm getNet] getName] \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name port_delay -net_name port_delay_net
    }
}

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added [$inst getName] }
}
utl::info FLW 81 "[llength $added] delay cells added at the credit inputs"

# Only the new cells move into legal sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
}
global_route -end_incremental
detailed_route {*}$::all_args
