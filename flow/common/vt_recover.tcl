# THRESHOLD RECOVERY
# Repair moves late cells to the capped threshold freely. Afterwards the capped cells with the most slack go
# back to their uncapped twin, in rounds, until the share is under its aim. A round that takes the worst
# slack below the floor is undone, and the next round takes half as many cells.
set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(FLOW_VT_TWIN) capped_suffix twin_suffix
set aim $::env(FLOW_VT_SHARE_AIM)
set floor [expr {min([sta::worst_slack -max], $::env(FLOW_VT_SLACK_FLOOR))}]

proc flow_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![$master isFiller] && [$master getName] ne ""} { lappend cells $inst }
    }
    return $cells
}

proc flow_capped {suffix} {
    lmap inst [flow_cells] { if {[string match *$suffix [[$inst getMaster] getName]]} { set inst } else continue }
}

# The clock network's cells are left as they are, since a swap there moves the clock of a whole branch. They
# are found from the register clock pins upwards, through every cell but a register, and through a clock
# gate's clock input alone.
set ::clock_cells {}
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
            if {[dict exists $::clock_cells [$inst getName]] || [[$inst getMaster] isSequential] &&
                ![string match ICG* [[$inst getMaster] getName]]} continue
            dict set ::clock_cells [$inst getName] 1
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} continue
                dict set next [[$input getNet] getName] [$input getNet]
            }
        }
    }
    set nets $next
}
puts "threshold recovery: [dict size $::clock_cells] cells of the clock network left out"

# A cell's slack is the worst of its pins, inputs included, so that a register counts its setup check.
proc flow_inst_slack {inst} {
    if {[dict exists $::clock_cells [$inst getName]]} { return -1e30 }
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin [sta::db_to_sta_pin $iterm]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Some swaps move the clock of registers whose paths pass none of the swapped cells, so that a small round
# can fail where no path shows why. The cells of such a round are left out, and rounds go on.
set total [llength [flow_cells]]
set batch 4000
set excluded {}
for {set round_count 0} {$round_count < 200} {incr round_count} {
    if {$batch < 50} {
        foreach entry $round { dict set excluded [[lindex $entry 1] getName] 1 }
        set batch 500
    }
    set capped [flow_capped $capped_suffix]
    set share [expr {100.0 * [llength $capped] / $total}]
    if {$share <= $aim} break
    set ranked {}
    foreach inst $capped {
        set twin [$db findMaster [string map [list $capped_suffix $twin_suffix] [[$inst getMaster] getName]]]
        if {$twin eq "NULL" || [dict exists $excluded [$inst getName]]} continue
        set slack [flow_inst_slack $inst]
        if {$slack > $floor + 2} { lappend ranked [list $slack $inst $twin] }
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set wanted [expr {int(ceil(($share - $aim) * $total / 100.0))}]
    set round [lrange $ranked 0 [expr {min($batch, $wanted) - 1}]]
    if {![llength $round]} break
    set swapped {}
    foreach entry $round {
        lassign $entry slack inst twin
        dict set swapped [$inst getName] [list $inst [$inst getMaster]]
        $inst swapMaster $twin
    }
    if {[sta::worst_slack -max] < $floor} {
        dict for {name entry} $swapped { lassign $entry inst master; $inst swapMaster $master }
        set swapped {}
        set batch [expr {$batch / 2}]
    }
    puts [format "threshold recovery: %d cells tried, %d kept, worst slack %.1f, share %.2f%%" [llength $round] \
        [dict size $swapped] [sta::worst_slack -max] [expr {100.0 * [llength [flow_capped $capped_suffix]] / $total}]]
}
