# SRAM CLOCK PINS
# Each SRAM gets a clock buffer of its own beside its pins, driven from the net that feeds the nearest leaf
# buffer of free-running registers, so that the SRAM and those flops see the same edge. The clock pins load
# a leaf too heavily to join it (161 ps of slew at SS on its flops). A net behind a clock gate is never
# taken.
set block [ord::get_db_block]

proc flow_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A net is free-running when buffers and inverters alone lead from it back to a clock port.
proc flow_free_running {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return 1 }
        set driver [flow_driver $net]
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return 0 }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} { return 0 }
        set net $next
    }
    return 0
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [flow_driver $net]
    if {$driver eq "" || ![flow_free_running $net]} continue
    dict set leaves [$net getName] [lrange [$driver getAvgXY] 1 2]
}

proc flow_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

set buffer_master [[ord::get_db] findMaster $::env(FLOW_MACRO_CLOCK_BUFFER)]

# SUPPLY STRAPS
# An SRAM clock buffer draws more current than any other cell beside the macros. Placed at the end of a row,
# it fed a 1 um run of rail and read 3.3 mV of static drop, so it stands over the nearest full-height M5
# strap of the supply instead.
set core_height [[$block getCoreArea] dy]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < $core_height / 2} continue
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set sram_buffers {}
foreach entry $::flow_sram_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {![dict exists $sram_buffers $inst_name]} {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e30
        dict for {net_name place} $leaves {
            lassign $place bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no free-running leaf clock net for $inst_name" }
        set leaf_driver [[flow_driver [$block findNet $best]] getInst]
        set parent [flow_input_net $leaf_driver]

        set index [dict size $sram_buffers]
        set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
        set net [odb::dbNet_create $block sram_clknet_$index]
        $net setSigType CLOCK
        foreach buffer_pin [$buffer getITerms] {
            if {[$buffer_pin isInputSignal]} { $buffer_pin connect $parent }
            if {[$buffer_pin isOutputSignal]} { $buffer_pin connect $net }
        }
        set strap_x $x
        foreach strap $straps {
            if {abs($strap - $x) < abs($strap_x - $x) || $strap_x == $x} { set strap_x $strap }
        }
        $buffer setLocation [expr {$strap_x - [$buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        dict set sram_buffers $inst_name $net
        puts [format "%s clocked by %s from %s, beside leaf %s" $inst_name [$buffer getName] [$parent getName] $best]
    }
    $iterm connect [dict get $sram_buffers $inst_name]
}

# The new buffers are legalized next to their straps.
detailed_placement
