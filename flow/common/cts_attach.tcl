# SRAM CLOCK PINS
# Each SRAM clock pin joins the leaf net of the nearest tree buffer that clocks free-running registers, so
# that the SRAM and its flops see the same edge. A net behind a clock gate is never taken.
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

foreach entry $::flow_sram_clock_pins {
    lassign $entry inst_name pin_name old_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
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
    if {$best eq ""} { error "no free-running leaf clock net for $inst_name/$pin_name" }
    $iterm connect [$block findNet $best]
    puts [format "%s/%s joins %s, %.1f um from its driver" $inst_name $pin_name $best \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
