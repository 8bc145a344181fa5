# LIBRARIES AND CORNERS
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIB_FILES) { read_liberty -corner fast $lib }
set_dont_use $::env(FLOW_DONT_USE)

# DESIGN
# The routed database of the layout that the ECO starts from, timed with the constraints of the revision.
read_db $::env(FLOW_ECO_SOURCE)
set block [ord::get_db_block]
set ::clock_tree_built 1
# With FLOW_ECO_LATE_CONSTRAINTS the constraints are read after the extraction (CONSTRAINTS below).
set late_constraints [expr {[info exists ::env(FLOW_ECO_LATE_CONSTRAINTS)] && $::env(FLOW_ECO_LATE_CONSTRAINTS)}]
if {!$late_constraints} {
    read_sdc $::env(FLOW_ECO_SDC)
    set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

# PARASITICS
# Both corners take the routed layout's extraction. The kit has one set of RC rules.
define_process_corner -ext_model_index 0 X
proc ::eco_extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(FLOW_ECO_RESULTS) $name.spef]
    write_spef $spef
    read_spef $spef
}
eco_extract eco_before

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose as
# they are read. Read with the extraction in, as sign-off reads them, they choose sign-off's register. Read
# before it, they took another one on the A0 top of runs/reset_crossing.rst, where the credit inputs then
# read 13 to 15 ps less hold here than at sign-off. The extraction is read again after them, as flat timing
# does. The partitions' ECOs keep the earlier order, in which their signed-off layouts were made.
if {$late_constraints} {
    read_sdc $::env(FLOW_ECO_SDC)
    set_propagated_clock [all_clocks]
    read_spef [file join $::env(FLOW_ECO_RESULTS) eco_before.spef]
}

proc ::eco_report {title} {
    utl::info FLW 60 [format "%s: setup %.1f ps, hold %.1f ps, slew violations %d" $title \
        [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
eco_report "before the ECO"

# STARTING POINT
# Place, orientation and cell of every instance, to count what the ECO moves and changes.
set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# HELD INSTANCES
# The clock network, the macros and the port registers keep their cell and place. The port registers are
# the registers next to the data ports. Reset and test controls reach every register and are left out.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend held [$inst getName] }
}
set clock_cells {}
set nets {}
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} { dict set nets [$net getName] $net }
}
while {[dict size $nets]} {
    set next {}
    dict for {name net} $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $clock_cells [$inst getName]]} continue
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            dict set clock_cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {[string match ICG* [$master getName]] && [[$input getMTerm] getName] ne "CLK"} continue
                dict set next [[$input getNet] getName] [$input getNet]
            }
        }
    }
    set nets $next
}
lappend held {*}[dict keys $clock_cells]
# The walk goes from each data port through logic, forward from inputs and back from outputs, and stops at
# registers and macros.
proc ::eco_port_registers {direction nets} {
    set found {}
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "forward" && ![$iterm isInputSignal]} continue
                if {$direction eq "back" && ![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} { dict set found [$inst getName] 1; continue }
                if {[$master isBlock]} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
                    if {$direction eq "forward" && [$other isOutputSignal]} { lappend next [$other getNet] }
                    if {$direction eq "back" && [$other isInputSignal]} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set skip 0
    foreach pattern $::env(FLOW_ECO_CONTROL_PORTS) {
        if {[string match $pattern [$bterm getName]]} { set skip 1 }
    }
    if {$skip} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend inputs $net } else { lappend outputs $net }
}
set port_registers [dict merge [eco_port_registers forward $inputs] [eco_port_registers back $outputs]]
lappend held {*}[dict keys $port_registers]
foreach name $held { [$block findInst $name] setDoNotTouch 1 }
utl::info FLW 61 "held: [llength $held] instances ([dict size $clock_cells] clock cells, [dict size $port_registers] port registers)"

# REPAIR
# Fillers come out first, so that new and resized cells find room. Global routing is opened incrementally,
# so that the routing stage sees the nets that the repair changes.
remove_fillers
global_route -start_incremental -allow_congestion

if {![info exists ::env(FLOW_ECO_HOLD_TARGETED)]} {
    # The repair sees routed wire as global routing estimates it.
    estimate_parasitics -global_routing
    repair_design
    repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) \
        -allow_setup_violations
    # A hold buffer can land far from the pin that it delays, where a weak cell then breaks the transition
    # limit (a 60 um wire after a merge buffer's output read 226 ps at SS on the top).
    if {[sta::max_slew_violation_count] > 0} {
        repair_design
    }
    repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN)
} else {
    # TARGETED HOLD REPAIR
    # On the top, the repair above added about 1,400 hold buffers, 10.4% of the top's cell area, where the
    # extracted layout had 9 endpoints under the margin: it buffers far more pins than fail. The top has no
    # transition miss at 100 ps and meets setup as A0 does, so it stays on its extraction, and each endpoint
    # under the margin is mended on its own. A hold buffer already on its path steps to the next slower one
    # (HB1xp67 to HB4xp67, 0.015 um2 for about 9 ps at FF); where none is left to step, an HB1xp67 goes in
    # at the endpoint and steps up the same way, while setup through it keeps its margin.
    repair_design
    set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
    proc ::eco_step_up {inst pin} {
        upvar sizes sizes
        if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} { return 0 }
        set index [lsearch $sizes $size]
        if {$index == [llength $sizes] - 1} { return 0 }
        set previous [$inst getMaster]
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index+1]_ASAP7_75t_$vt]
        if {[get_property $pin slack_max] < $::env(FLOW_ECO_SETUP_MARGIN)} {
            $inst swapMaster $previous
            return 0
        }
        return 1
    }
    set dbu [$block getDbUnitsPerMicron]
    set stepped 0
    set added 0
    # The registers behind the listed hold ports take their hold from the step at those ports below, which
    # chooses among the delay cells already on their paths: a buffer added here would only lengthen them.
    # On the B0 top of runs/reset_crossing.rst this repair put two more buffers before each credit
    # register, and the best mix of the four then left -13 ps of setup at SS in the final report.
    set port_held {}
    if {[info exists ::env(FLOW_ECO_PORT_HOLD_PORTS)]} {
        set walk {}
        foreach bterm [$block getBTerms] {
            if {[string match $::env(FLOW_ECO_PORT_HOLD_PORTS) [$bterm getName]]} { lappend walk [$bterm getNet] }
        }
        set visited {}
        while {[llength $walk]} {
            set next {}
            foreach net $walk {
                if {[dict exists $visited [$net getName]]} continue
                dict set visited [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isSequential]} {
                        dict set port_held $iterm 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                    }
                }
            }
            set walk $next
        }
    }
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_min] >= $::env(FLOW_ECO_HOLD_MARGIN)} continue
        if {[dict exists $port_held [sta::sta_to_db_pin $pin]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        # Hold buffers on the path, nearest first
        set path {}
        set net [$iterm getNet]
        while {$net ne "NULL" && [llength $path] < 8} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![string match HB* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} break
            lappend path $driver
            set net [[$driver findITerm A] getNet]
        }
        foreach inst $path {
            while {[get_property $pin slack_min] < $::env(FLOW_ECO_HOLD_MARGIN) && [::eco_step_up $inst $pin]} {
                incr stepped
            }
        }
        # The register may be held, which would refuse a cell on its data net. It keeps its cell and place.
        set register [$iterm getInst]
        set held [$register isDoNotTouch]
        $register setDoNotTouch 0
        for {set count 0} {$count < 4 && [get_property $pin slack_min] < $::env(FLOW_ECO_HOLD_MARGIN)} {incr count} {
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [list $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold -net_name hold_net
            incr added
            set inst ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { set inst [$other getInst] }
            }
            while {[get_property $pin slack_min] < $::env(FLOW_ECO_HOLD_MARGIN) && [::eco_step_up $inst $pin]} {
                incr stepped
            }
        }
        $register setDoNotTouch $held
        utl::info FLW 64 [format "%s: hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    utl::info FLW 65 "targeted hold repair: $added hold buffers added, $stepped size steps"
}

# DELAY AT LISTED OUTPUTS
# The functional constraints put no hold check on the scan outputs, and the shift mode counts theirs from
# each chain's clock with no delay. Flat timing counts it from the mean clock arrival of both levels,
# which left the top's own chain ends a few ps from failing at FF once hold uncertainty rose to 10 ps
# (scan_out[67] at -0.68 ps). These outputs have the whole shift period for setup, so each gets a BUFx2
# after its port buffer, placed at the pin. An HB1xp67 there broke the transition limit on the 5 fF load.
if {[info exists ::env(FLOW_ECO_OUTPUT_DELAY_PORTS)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach port [get_ports $::env(FLOW_ECO_OUTPUT_DELAY_PORTS)] {
        set bterm [$block findBTerm [get_full_name $port]]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
            -buffer_name hold -net_name hold_net
    }
    utl::info FLW 66 "[llength [get_ports $::env(FLOW_ECO_OUTPUT_DELAY_PORTS)]] outputs delayed"
}

# HOLD AT LISTED OUTPUTS
# Flat timing counts the decoder link outputs from the partition register nearest the mean clock arrival of
# both levels, which shares only the clock root with the link registers, where this session counts them
# from a top register on their own clock branch. On the B0 top of runs/reset_crossing.rst that gave
# dec_data[36] +20.4 ps of hold at FF here and -0.3 ps in flat timing, with about 80 ps of flat setup at SS.
# A new BUFx2 at each pin cost up to 69 ps of setup at SS, so each listed output under the listed target
# here keeps its port buffer and place, and takes the BUFx2, BUFx3 or BUFx4 of any threshold that reaches
# the target with the most setup, or else the most hold, while setup keeps its margin.
if {[info exists ::env(FLOW_ECO_OUTPUT_HOLD_PORTS)]} {
    set choices {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^BUFx[234]_ASAP7_75t_(SL|L|R)$} [$master getName]]} { lappend choices $master }
        }
    }
    proc ::output_hold_score {port} {
        set hold [get_property $port slack_min]
        set setup [get_property $port slack_max]
        if {$setup < $::env(FLOW_ECO_SETUP_MARGIN)} { return -1e9 }
        expr {$hold >= $::env(FLOW_ECO_OUTPUT_HOLD_TARGET) ? 1e6 + $setup : $hold}
    }
    set changed 0
    foreach port [get_ports $::env(FLOW_ECO_OUTPUT_HOLD_PORTS)] {
        if {[get_property $port slack_min] >= $::env(FLOW_ECO_OUTPUT_HOLD_TARGET)} continue
        set bterm [$block findBTerm [get_full_name $port]]
        set driver ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} {
            utl::warn FLW 68 "[get_full_name $port]: no port buffer drives it, left as it is"
            continue
        }
        set hold_before [get_property $port slack_min]
        set kept [$driver getMaster]
        set best [::output_hold_score $port]
        foreach master $choices {
            $driver swapMaster $master
            set score [::output_hold_score $port]
            if {$score > $best + 0.05} {
                set best $score
                set kept $master
            }
        }
        $driver swapMaster $kept
        $driver setDoNotTouch 1
        incr changed
        utl::info FLW 67 [format "%s: %s as %s, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $port] \
            [$driver getName] [$kept getName] $hold_before [get_property $port slack_min] [get_property $port slack_max]]
    }
    utl::info FLW 69 "$changed listed outputs under the hold target"
}

# HOLD AT LISTED PORTS
# This session takes its reference register for the port budgets at both corners, and sign-off at one, so
# that the two read hold at some inputs apart by more than the margin: the decoder credit inputs came out
# 10 ps worse at sign-off than here (+8.4 ps here, -1.3 ps there). Their setup window is narrow, and delay
# cells trade differently between FF and SS: from the RVT hold buffer on such a path, a BUFx2 took 32 ps
# of setup for 12 ps of hold and threshold steps on the cells before it 24 ps for 6, while the SLVT HB4
# took 9 ps for 9. So the delay cells between the port and the register (A0's hold and route hold cells and
# the hold buffer of the repair above, up to four) take the mix of delay
# cells, of any size and threshold, that reaches the listed hold target here with the most setup slack:
# every mix of the three nearest the register, then one cell at a time until a round changes nothing.
# This comes after any setup repair, which would undo it.
if {[info exists ::env(FLOW_ECO_PORT_HOLD_PORTS)]} {
    set choices {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(HB[0-9]xp67|BUFx2)_ASAP7_75t_} [$master getName]]} { lappend choices $master }
        }
    }
    set pins {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match $::env(FLOW_ECO_PORT_HOLD_PORTS) [$bterm getName]]} { lappend nets [$bterm getNet] }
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
    proc ::port_hold_score {pin} {
        set hold [get_property $pin slack_min]
        expr {$hold >= $::env(FLOW_ECO_PORT_HOLD_TARGET) ? [get_property $pin slack_max] : $hold - 1e6}
    }
    foreach iterm $pins {
        set pin [sta::db_to_sta_pin $iterm]

        # Delay cells on the path back to the port, each driving only the next cell, nearest the register
        # first. Logic on the way is passed through its input from the port; the port's own buffer stays.
        set cells {}
        set net [$iterm getNet]
        for {set step 0} {$step < 8 && [llength $cells] < 4} {incr step} {
            set loads [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else continue }]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || [string match input* [$driver getName]]} break
            if {[regexp {^(HB|BUF)} [[$driver getMaster] getName]] && [llength $loads] == 1} { lappend cells $driver }
            set net ""
            foreach other [$driver getITerms] {
                set input [$other getNet]
                if {[$other isInputSignal] && $input ne "NULL" && [dict exists $seen [$input getName]]} { set net $input }
            }
            if {$net eq ""} break
        }
        if {![llength $cells]} {
            utl::warn FLW 63 "[get_full_name $pin]: no buffer drives it, left as it is"
            continue
        }

        # Every mix of the three cells nearest the register, then rounds of one cell at a time over all.
        set best [::port_hold_score $pin]
        set kept [lmap cell $cells { $cell getMaster }]
        set near [lrange $cells 0 2]
        set mixes [list {}]
        foreach cell $near {
            set longer {}
            foreach mix $mixes { foreach master $choices { lappend longer [list {*}$mix $master] } }
            set mixes $longer
        }
        foreach mix $mixes {
            foreach cell $near master $mix { $cell swapMaster $master }
            set score [::port_hold_score $pin]
            if {$score > $best + 0.05} {
                set best $score
                set kept [list {*}$mix {*}[lmap cell [lrange $cells 3 end] { $cell getMaster }]]
            }
        }
        foreach cell $cells master $kept { $cell swapMaster $master }
        for {set round 0} {$round < 4} {incr round} {
            set better 0
            foreach cell $cells {
                set kept [$cell getMaster]
                foreach master $choices {
                    $cell swapMaster $master
                    set score [::port_hold_score $pin]
                    if {$score > $best + 0.05} {
                        set best $score
                        set kept $master
                        set better 1
                    }
                }
                $cell swapMaster $kept
            }
            if {!$better} break
        }
        foreach cell $cells { $cell setDoNotTouch 1 }
        utl::info FLW 62 [format "%s: %s, hold %.1f ps, setup %.1f ps" [get_full_name $pin] \
            [join [lmap cell $cells { format "%s as %s" [$cell getName] [[$cell getMaster] getName] }] ", "] \
            [get_property $pin slack_min] [get_property $pin slack_max]]
    }
}
eco_report "after repair, global-route estimate"

# PLACEMENT
# Only new and resized cells may move. The rest are locked through legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 3] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# ROUTING
# Nets whose pins changed or moved lose their wires, and are routed again from the incremental global route.
set changed_nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y orient master
        if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq [list $x $y $orient $master]} continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_ECO_REPORTS)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
eco_extract eco_after
eco_report "after the ECO, routed"
# The moved share counts the start's instances that lie elsewhere or turned, over all of the start's
# instances. Fill, decap and tap cells are left out, and so are macros and partitions, which are held in
# place above.
proc ::physical_only {master} {
    expr {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || [[[ord::get_db] findMaster $master] getType] eq "BLOCK"}
}
set counted 0
dict for {name place} $before {
    if {![physical_only [lindex $place 3]]} { incr counted }
}
set moved 0
set resized 0
set swapped 0
set added 0
set removed 0
dict for {name place} $before {
    if {[$block findInst $name] eq "NULL" && ![physical_only [lindex $place 3]]} { incr removed }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $before $name]} { incr added; continue }
    lassign [dict get $before $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] && ![physical_only $master]} {
        incr moved
    }
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    regsub {_ASAP7_75t_[A-Z]+$} $now {} now_function
    regsub {_ASAP7_75t_[A-Z]+$} $master {} old_function
    if {$now_function eq $old_function} { incr swapped } else { incr resized }
}
set out [open $::env(FLOW_ECO_REPORT) w]
puts $out [format "%-28s %d" "instances before" $counted]
puts $out [format "%-28s %d" "instances moved" $moved]
puts $out [format "%-28s %.3f" "moved share (%)" [expr {100.0 * $moved / $counted}]]
puts $out [format "%-28s %d" "cells added" $added]
puts $out [format "%-28s %d" "cells removed" $removed]
puts $out [format "%-28s %d" "cells resized" $resized]
puts $out [format "%-28s %d" "thresholds swapped" $swapped]
puts $out [format "%-28s %d" "nets routed again" [dict size $changed_nets]]
puts $out [format "%-28s %.1f" "setup wns (ps)" [sta::worst_slack -max]]
puts $out [format "%-28s %.1f" "hold wns (ps)" [sta::worst_slack -min]]
close $out
write_db $::env(FLOW_ECO_RESULTS)/5_route.odb
write_sdc $::env(FLOW_ECO_RESULTS)/5_route.sdc
