foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

# LISTED MISSES
# A row of the pending list keyed LEVEL-floorplan-WORDS lists the miss of that level whose text begins
# with those words (dashes for spaces). It is printed as listed and fails nothing; every other miss fails
# the check, and so does a listed miss that no longer occurs.
set listed {}
set listed_seen {}
if {[info exists ::env(FLOW_CHECK_PENDING)]} {
    set prefix "$::env(FLOW_LEVEL)-floorplan-"
    set handle [open $::env(FLOW_CHECK_PENDING)]
    foreach row [split [read $handle] \n] {
        set key [lindex [split [string trim $row]] 0]
        if {[string first $prefix $key] == 0} {
            lappend listed [string map {- { }} [string range $key [string length $prefix] end]]
        }
    }
    close $handle
}

proc miss {text} {
    foreach start $::listed {
        if {[string first $start $text] == 0} {
            puts "LISTED: $text"
            lappend ::listed_seen $start
            return
        }
    }
    puts "MISS: $text"
    incr ::misses
}
proc pass {text} { puts "ok:   $text" }
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]

proc side_of {bterm} {
    set die [$::block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

# SCAN PROCEDURES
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

# LEVEL
# Outline, macros and pins are held to the plan of each level by a script of its own.
source [file join [file dirname [info script]] $::env(DESIGN_NAME).tcl]

# ROUTING LAYERS
proc level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set top [level $top_layer]
if {[level $::env(MAX_ROUTING_LAYER)] > $top || [level $::env(MIN_ROUTING_LAYER)] < 1} {
    miss "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leaves M1 to $top_layer"
} else {
    pass "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_pin_layer} {
                    miss "supply pin [$bterm getName] on [$layer getName], not $supply_pin_layer"
                }
            } elseif {[$layer getRoutingLevel] > $top} {
                miss "pin [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}

# Routed signal wires stay at or below the top layer too.
set text [read [set channel [open $::env(FLOW_DEF)]]]
close $channel
set start [string first "\nNETS " $text]
set wired {}
if {$start >= 0} {
    set section [string range $text $start [string first "\nEND NETS" $text $start]]
    foreach {match name} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (\S+)} $section] { dict set wired $name 1 }
}
unset text
set above [lmap name [dict keys $wired] { if {[level $name] > $top} { set name } else continue }]
if {[llength $above] > 0} {
    miss "signal wires on [lsort $above], above $top_layer"
} elseif {[dict size $wired] > 0} {
    pass "signal wires on [lsort [dict keys $wired]]"
}

# SCAN CHAINS
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm $::env(FLOW_SCAN_IN_PIN)] ne "NULL"} { incr scan_flops }
}
# Each group of chains runs on one clock: clock, first and last chain.
set in_chains 0
set chains 0
set expected 0
set chain_clocks {}
foreach {chain_clock first last} $::env(FLOW_SCAN_CHAINS) {
    lappend chain_clocks $chain_clock
    incr expected [expr {$last - $first + 1}]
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
}
if {$chains != $expected} { miss "$chains scan chains reach their outputs, not $expected" }
if {$in_chains != $scan_flops} {
    miss "$in_chains of $scan_flops scan flops lie on the chains"
} else {
    pass "$chains scan chains on [lsort -unique $chain_clocks] hold all $scan_flops scan flops"
}

# The scan enable reaches every scan flop, and the enable pin of every block that has one, through a tree
# of buffers, none of whose nets drives too many pins.
set enabled_blocks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm $::env(FLOW_SCAN_ENABLE)] ne "NULL"} { incr enabled_blocks }
}
set nets [list [[$block findBTerm $::env(FLOW_SCAN_ENABLE)] getNet]]
set widest 0
set depth 0
set reached 0
while {[llength $nets] > 0 && $depth < 128} {
    set further {}
    foreach net $nets {
        set pins [loads $net]
        set widest [expr {max($widest, [llength $pins])}]
        foreach iterm $pins {
            set inst [$iterm getInst]
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name eq $::env(FLOW_SCAN_ENABLE_PIN) ||
                ([[$inst getMaster] isBlock] && $pin_name eq $::env(FLOW_SCAN_ENABLE))} {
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
} elseif {$reached < $scan_flops + $enabled_blocks} {
    miss "the scan enable tree reaches $reached of $scan_flops scan flops and $enabled_blocks block pins"
} else {
    pass "the scan enable tree reaches $reached pins in $depth levels, at most $widest on a net"
}

foreach start $listed {
    if {$start ni $listed_seen} { miss "the listed miss '$start' did not occur, so its pending row must go" }
}

if {$misses > 0} {
    puts "FLOORPLAN CHECK FAILED: $misses misses"
    exit 1
}
if {[llength $listed_seen] > 0} { puts "LISTED MISSES: [llength $listed_seen]" }
puts "FLOORPLAN CHECK PASSED"
