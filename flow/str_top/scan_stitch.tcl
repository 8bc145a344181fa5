# SCAN CHAINS
# Chains are stitched by location after the global placement. The flops of each clock are cut into upright
# stripes of equal count, one chain a stripe, and each chain runs north through the west half of its stripe
# and back south through the east half, so that both of its ends lie near the scan pins on the south edge.
# Chains never mix clocks.
# Hooks run inside a procedure, so what the procedures below share is global.
set ::block [ord::get_db_block]
set block $::block

proc driver_of {net} {
    if {$net eq "NULL"} { return {} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# The root of a clock pin: through buffers, inverters and clock gates back to a port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} { return unclocked }
        lassign $driver kind object
        if {$kind eq "port"} { return $object }
        set inst [$object getInst]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set iterm $clock_pin
            continue
        }
        set inputs [single_input $inst]
        if {[llength $inputs] != 1} { return [$inst getName] }
        set iterm [lindex $inputs 0]
    }
    return unclocked
}

proc is_scan_flop {inst} {
    expr {[$inst findITerm $::env(FLOW_SCAN_IN_PIN)] ne "NULL" && [$inst findITerm $::env(FLOW_SCAN_ENABLE_PIN)] ne "NULL"}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# FLOPS BY CLOCK
set flops [dict create]
set ::root_of [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set excluded 0
    foreach pattern $::env(FLOW_SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {$excluded} continue
    set root [clock_root [$inst findITerm CLK]]
    dict lappend flops $root $inst
    dict set ::root_of [$inst getName] $root
}

# A synchronizer's first stage is a flop loaded, through buffers alone, by a flop of another clock. No chain
# may end on one, because its output would then reach a port.
proc first_stage {inst} {
    set iterm [$inst findITerm D]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} { return 0 }
        lassign $driver kind object
        if {$kind eq "port"} { return 0 }
        set source [$object getInst]
        if {[dict exists $::root_of [$source getName]]} {
            return [expr {[dict get $::root_of [$source getName]] ne [dict get $::root_of [$inst getName]]}]
        }
        set inputs [single_input $source]
        if {[llength $inputs] != 1} { return 0 }
        set iterm [lindex $inputs 0]
    }
    return 0
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# The scan output ports are tied low in the netlist; the tie is replaced by the chain's last flop.
proc drive_port {name net} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan port $name is missing" }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} return
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} return
    foreach inst $drivers {
        if {[llength [single_input $inst]] == 0} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $old
}

# CHAINS
set listing [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chained 0

foreach {clock first last} $::env(FLOW_SCAN_CHAINS) {
    if {![dict exists $flops $clock]} { error "no scan flops on clock $clock" }
    set members [dict get $flops $clock]
    dict unset flops $clock
    set count [expr {$last - $first + 1}]
    set per_chain [expr {int(ceil(double([llength $members]) / $count))}]

    set by_column [lsort -integer -index 1 [lmap inst $members { list $inst {*}[center $inst] }]]
    for {set chain $first} {$chain <= $last} {incr chain} {
        set stripe [lrange $by_column [expr {($chain - $first) * $per_chain}] [expr {($chain - $first + 1) * $per_chain - 1}]]
        set half [expr {[llength $stripe] / 2}]
        set north [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
        set order {}
        foreach entry [concat $north $south] { lappend order [lindex $entry 0] }

        # Falling-edge flops shift first, so that every edge change in a chain is from falling to rising.
        set falling {}
        set rising {}
        foreach inst $order {
            if {[string match $::env(FLOW_SCAN_FALLING) [[$inst getMaster] getName]]} { lappend falling $inst } else { lappend rising $inst }
        }
        set order [concat $falling $rising]

        for {set position [expr {[llength $order] - 1}]} {$position > 0 && [first_stage [lindex $order $position]]} {incr position -1} {}
        if {$position != [llength $order] - 1} {
            set order [concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] [list [lindex $order $position]]]
        }

        set previous [port_net "$::env(FLOW_SCAN_IN_PORT)\[$chain\]"]
        set position 0
        foreach inst $order {
            [$inst findITerm $::env(FLOW_SCAN_IN_PIN)] connect $previous
            set previous [output_net $inst $::env(FLOW_SCAN_OUT_PIN)]
            puts $listing "$chain\t$position\t[$inst getName]\t$clock"
            incr position
        }
        drive_port "$::env(FLOW_SCAN_OUT_PORT)\[$chain\]" $previous
        incr chained [llength $order]
        puts $report [format "chain %2d  clock %-8s %5d flops  %5d falling  first %s  last %s" $chain $clock \
            [llength $order] [llength $falling] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $listing

dict for {clock members} $flops {
    puts $report "no chain for [llength $members] flops on clock $clock"
    close $report
    error "scan flops on clock $clock have no chain"
}
puts $report "flops in chains: $chained"
close $report
puts "Scan chains: $chained flops stitched, see $::env(REPORTS_DIR)/scan_chains.txt"
