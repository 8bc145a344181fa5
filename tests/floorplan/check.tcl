foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0
proc miss {text} {
    puts "MISS: $text"
    incr ::misses
}
proc pass {text} { puts "ok:   $text" }
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION AND OUTLINE
set filled 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $filled / ($core_width * $core_height)}]
set target $::env(FLOW_UTILIZATION)
if {$target != 62} { miss "the flow's target utilization is $target%, not 62%" }
if {$utilization < $target - 4 || $utilization > $target + 8} {
    miss [format "placed utilization %.1f%% is outside %d%% less 4 to plus 8 points" $utilization $target]
} else {
    pass [format "placed utilization %.1f%% (target %d%%)" $utilization $target]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(FLOW_ASPECT_RATIO)) > 0.1} {
    miss [format "core aspect ratio %.2f, not %s" $aspect $::env(FLOW_ASPECT_RATIO)]
} else {
    pass [format "core %.2f x %.2f um, aspect ratio %.2f" $core_width $core_height $aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != $::env(FLOW_MACRO_COUNT)} {
    miss "[llength $macros] macros, not $::env(FLOW_MACRO_COUNT)"
}
set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "MY"} {
        miss "macro $name is [$macro getOrient], not mirrored (MY) with its pins to the east"
    }
    set inset [um [expr {[$box xMin] - [$core xMin]}]]
    if {abs($inset - $::env(FLOW_MACRO_INSET)) > 0.5} {
        miss [format "macro %s stands %.2f um inside the west core edge, not %s" $name $inset $::env(FLOW_MACRO_INSET)]
    }
    set crowding 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr crowding
        }
    }
    if {$crowding > 0} {
        miss "$crowding cells lie within the $::env(FLOW_MACRO_HALO) um keep-out of macro $name"
    } else {
        pass [format "macro %s keep-out of %s um clear" $name $::env(FLOW_MACRO_HALO)]
    }
}

# PIN SIDES
proc side_of {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong 0
set checked 0
foreach {side patterns} $::env(FLOW_PIN_SIDES) {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} continue
            incr checked
            if {[side_of $bterm] ne $side} {
                miss "pin [$bterm getName] is on the [side_of $bterm] edge, not the $side"
                incr wrong
            }
        }
    }
}
set clock [$block findBTerm $::env(FLOW_CLOCK_PORT)]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
if {[side_of $clock] ne "south" || abs($clock_x - $middle) > 2 * $dbu} {
    miss [format "clock pin on the %s edge at %.2f um, not at the middle of the south edge (%.2f um)" \
        [side_of $clock] [um $clock_x] [um $middle]]
} else {
    pass [format "clock pin at %.2f um on the south edge" [um $clock_x]]
}
if {$wrong == 0} { pass "$checked signal pins on their interface's edge" }

# ROUTING LAYERS
proc level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set top [level $::env(FLOW_TOP_LAYER)]
if {[level $::env(MAX_ROUTING_LAYER)] > $top || [level $::env(MIN_ROUTING_LAYER)] < 1} {
    miss "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leaves M1 to $::env(FLOW_TOP_LAYER)"
} else {
    pass "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $::env(FLOW_SUPPLY_PIN_LAYER)} {
                    miss "supply pin [$bterm getName] on [$layer getName], not $::env(FLOW_SUPPLY_PIN_LAYER)"
                }
            } elseif {[$layer getRoutingLevel] > $top} {
                miss "pin [$bterm getName] on [$layer getName], above $::env(FLOW_TOP_LAYER)"
            }
        }
    }
}

# SCAN CHAINS
proc loads {net} {
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return none }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} { return [$driver getName] }
        set iterm $next
    }
    return none
}

# The next flop of a chain, or "end" at the chain's output, through the buffers that repair put on the way.
proc next_on_chain {net end} {
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {$end in [lmap bterm [$net getBTerms] { $bterm getName }]} { return end }
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq $::env(FLOW_SCAN_IN_PIN)} { return $inst }
                set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
                set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend further [[lindex $outputs 0] getNet] }
            }
        }
        set nets $further
    }
    return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm $::env(FLOW_SCAN_IN_PIN)] ne "NULL"} { incr scan_flops }
}
lassign $::env(FLOW_SCAN_CHAINS) chain_clock first last
set in_chains 0
set chains 0
for {set chain $first} {$chain <= $last} {incr chain} {
    set port [$block findBTerm "$::env(FLOW_SCAN_IN_PORT)\[$chain\]"]
    set end "$::env(FLOW_SCAN_OUT_PORT)\[$chain\]"
    if {$port eq "NULL"} {
        miss "scan input $chain is missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set found [next_on_chain $net $end]
        if {$found eq "" } break
        if {$found eq "end"} {
            set ended 1
            break
        }
        incr length
        lappend clocks [clock_port $found]
        set net [[$found findITerm $::env(FLOW_SCAN_OUT_PIN)] getNet]
    }
    if {!$ended} {
        miss "scan chain $chain does not reach $end after $length flops"
        continue
    }
    if {[llength [lsort -unique $clocks]] != 1 || [lindex $clocks 0] ne $chain_clock} {
        miss "scan chain $chain runs on clocks [lsort -unique $clocks], not $chain_clock alone"
    }
    incr chains
    incr in_chains $length
}
set expected [expr {$last - $first + 1}]
if {$chains != $expected} { miss "$chains scan chains reach their outputs, not $expected" }
if {$in_chains != $scan_flops} {
    miss "$in_chains of $scan_flops scan flops lie on the chains"
} else {
    pass "$chains scan chains on $chain_clock hold all $scan_flops scan flops"
}
# The scan enable reaches every scan flop through a tree of buffers, none of whose nets drives too many pins.
set nets [list [[$block findBTerm $::env(FLOW_SCAN_ENABLE)] getNet]]
set widest 0
set depth 0
set reached 0
while {[llength $nets] > 0 && $depth < 32} {
    set further {}
    foreach net $nets {
        set pins [loads $net]
        set widest [expr {max($widest, [llength $pins])}]
        foreach iterm $pins {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $::env(FLOW_SCAN_ENABLE_PIN)} {
                incr reached
                continue
            }
            set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
            if {[llength $outputs] == 1} { lappend further [[lindex $outputs 0] getNet] }
        }
    }
    set nets $further
    incr depth
}
if {$widest > $::env(FLOW_SCAN_ENABLE_FANOUT)} {
    miss "a net of the scan enable tree drives $widest pins, over $::env(FLOW_SCAN_ENABLE_FANOUT)"
} elseif {$reached < $scan_flops} {
    miss "the scan enable tree reaches $reached of $scan_flops scan flops"
} else {
    pass "the scan enable tree reaches $reached pins in $depth levels, at most $widest on a net"
}

if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
