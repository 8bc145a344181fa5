# TAP DELAYS
# The partitions' clock pins are brought to one arrival, and every tap of the top's registers is delayed
# until its registers' mean arrival equals that arrival plus the partition's insertion delay, so that a
# partition's registers and the top's registers around it see the same edge. The SRAM taps are held
# FLOW_CLOCK_SRAM_ADVANCE ahead of that. Arrivals are those of the slow
# corner. The delays are buffers in front of the branch and tap buffers that the trunk hook placed.
set block [ord::get_db_block]
set delay_cell $::env(FLOW_CLOCK_DELAY_CELL)

proc pin_arrival {inst_name pin_name} {
    get_property [sta::find_pin $inst_name/$pin_name] arrival_max_rise
}

# Register clock pins fed by a net, through buffers, inverters and clock gates.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match $::env(FLOW_CLOCK_GATE_CELLS) [$master getName]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
            } else {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
                }
            }
        }
    }
    return $sinks
}

proc mean_arrival {sinks} {
    set sum 0.0
    foreach sink $sinks { set sum [expr {$sum + [pin_arrival {*}$sink]}] }
    expr {$sum / [llength $sinks]}
}

# Puts count delay buffers in front of a trunk cell's input.
proc delay_in_front {cell_name count} {
    set inst [[ord::get_db_block] findInst $cell_name]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set number [incr ::flow_clock_delays]
        set buffer [insert_buffer -buffer_cell $::env(FLOW_CLOCK_DELAY_CELL) -load_pins [get_pins $cell_name/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name clk_delay_$number -net_name clk_delay_net_$number]
        lappend ::flow_clock_cells [get_full_name $buffer]
    }
}
set ::flow_clock_delays 0

# The trunk's cells are held against repair, but insertion needs them free for this step.
foreach name $::flow_clock_cells { unset_dont_touch [get_cells $name] }

# The partition's insertion delay as its slow view gives it, for the earliest register and a sharp edge.
set in [open $::env(CARRIER_LIB)]
set text [read $in]
close $in
set start [string first min_clock_tree_path $text]
if {$start < 0 || ![regexp -start $start {values\("([-0-9.eE]+)} $text -> insertion]} {
    utl::error FLW 50 "no min_clock_tree_path in $::env(CARRIER_LIB)"
}

# One delay buffer's worth, measured on the first tap.
estimate_parasitics -placement
set first [lindex $::flow_clock_taps 0]
set before [pin_arrival $first A]
delay_in_front $first 1
estimate_parasitics -placement
set step [expr {[pin_arrival $first A] - $before}]
if {$step < 1.0} { utl::error FLW 51 "a delay buffer adds [format %.1f $step] ps" }
utl::info FLW 52 [format "partition insertion delay %.1f ps, one delay buffer %.1f ps" $insertion $step]

# PARTITION PINS
set partitions {}
foreach inst [$block getInsts] {
    if {[regexp {u_carrier(\d+)$} [$inst getName] -> carrier]} { lappend partitions [list $carrier [$inst getName]] }
}
for {set round 0} {$round < 3} {incr round} {
    set latest -Inf
    foreach entry $partitions {
        set latest [expr {max($latest, [pin_arrival [lindex $entry 1] $::env(FLOW_CLOCK_PORT)])}]
    }
    set added 0
    foreach entry $partitions {
        lassign $entry carrier name
        set count [expr {int(round(($latest - [pin_arrival $name $::env(FLOW_CLOCK_PORT)]) / $step))}]
        if {$count > 0} {
            delay_in_front [dict get $::flow_clock_branch_heads $carrier] $count
            incr added $count
        }
    }
    estimate_parasitics -placement
    if {!$added} break
}
set pin_arrivals [lmap entry $partitions { pin_arrival [lindex $entry 1] $::env(FLOW_CLOCK_PORT) }]
set target [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $insertion + $::env(FLOW_CLOCK_PARTITION_OFFSET)}]
utl::info FLW 53 [format "partition clock pins %s ps, register target %.1f ps" \
    [join [lmap value $pin_arrivals { format %.1f $value }] " "] $target]

# TAPS
set tap_sinks [dict create]
foreach tap $::flow_clock_taps {
    dict set tap_sinks $tap [clock_sinks [[[$block findInst $tap] findITerm Y] getNet]]
}
proc tap_shortfall {tap} {
    upvar target target step step tap_sinks tap_sinks
    set aim [expr {[string match *_sram_* $tap] ? $target - $::env(FLOW_CLOCK_SRAM_ADVANCE) : $target}]
    expr {int(round(($aim - [mean_arrival [dict get $tap_sinks $tap]]) / $step))}
}

# What every tap lacks goes in front of the register trunks' common root, the rest in front of each tap.
set shared [tcl::mathfunc::min {*}[lmap tap $::flow_clock_taps { tap_shortfall $tap }]]
if {$shared > 0} {
    delay_in_front $::flow_clock_register_start $shared
    estimate_parasitics -placement
}
utl::info FLW 56 "[expr {max($shared, 0)}] delay buffers at the root of the register trunks"
for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach tap $::flow_clock_taps {
        set count [tap_shortfall $tap]
        if {$count > 0} {
            delay_in_front $tap $count
            incr added $count
        }
    }
    estimate_parasitics -placement
    if {!$added} break
}
foreach tap $::flow_clock_taps {
    set sinks [dict get $tap_sinks $tap]
    set arrivals [lmap sink $sinks { pin_arrival {*}$sink }]
    utl::info FLW 54 [format "%-24s %5d registers, arrival %.1f to %.1f ps, mean %.1f" $tap [llength $sinks] \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean_arrival $sinks]]
}
utl::info FLW 55 "$::flow_clock_delays delay buffers"
foreach name $::flow_clock_cells { set_dont_touch [get_cells $name] }

source flow/common/cts_repair.tcl
