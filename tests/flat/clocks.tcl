set check "clock skew"
source [file join [file dirname [info script]] session.tcl]

set tag ${mode}_$corner
set out $::env(FLAT_OUT)
file mkdir $out

proc level_of {pin} {
    set name [get_full_name $pin]
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

# The latency of a clock pin, midway between its early and late arrival of the active edge, less the
# time of that edge at the clock's source.
proc latency {pin edge clock} {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    if {$early eq "" || $late eq ""} { return "" }
    set offset [expr {$edge eq "rise" ? [lindex [$clock waveform] 0] : [lindex [$clock waveform] 1]}]
    expr {($early + $late) / 2.0 - [sta::time_sta_ui $offset]}
}

proc summary {values} {
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

# The registers at the ends of a path that this clock times against its edges. Paths that only keep a
# delay bound are left out.
proc mark_registers {end clock side ports_name} {
    upvar $ports_name ports
    if {[$end is_path_delay] || ![$end is_check]} return
    set pins {}
    if {$side in {start both}} {
        set start [get_property $end startpoint]
        set launch [$end startpoint_clock]
        if {![$start is_top_level_port] && $launch ne "NULL" && [get_name $launch] eq [get_name $clock]} {
            lappend pins $start
        }
    }
    if {$side in {end both} && [get_name [$end target_clk]] eq [get_name $clock]} {
        lappend pins {*}[get_pins -of_objects [get_cells -of_objects [$end pin]] -filter "is_register_clock == 1"]
    }
    foreach pin $pins { dict set ports $pin 1 }
}

set margin_pct $::env(FLAT_PORT_SKEW_PCT)
set margin_floor $::env(FLAT_PORT_SKEW_PS)

foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    set name [get_name $clock]
    set period [sta::time_sta_ui [$clock period]]

    # REGISTERS AND SRAMS
    # Clock gates pass the clock on, so they are part of the tree and no sink of it. The macros' clock
    # pins are counted apart.
    set registers [dict create]
    set srams [dict create]
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_clock_gate]} continue
            set time [latency $pin $edge $clock]
            if {$time eq ""} continue
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                dict set srams $pin [list [level_of $pin] $time]
            } else {
                dict set registers $pin [list [level_of $pin] $time]
            }
        }
    }
    if {[dict size $registers] == 0} {
        held 0 "clock $name reaches no register"
        continue
    }

    # Per level and overall
    foreach {kind sinks} [list registers $registers srams $srams] {
        set by_level [dict create]
        dict for {pin entry} $sinks {
            lassign $entry level time
            dict lappend by_level $level $time
            dict lappend by_level all $time
        }
        foreach level [concat top $instances all] {
            if {![dict exists $by_level $level]} continue
            lassign [summary [dict get $by_level $level]] least mean most skew
            puts [format "  %-8s %-9s %-11s %6d pins, latency min %7.1f mean %7.1f max %7.1f ps, skew %6.1f ps" \
                $name $kind $level [llength [dict get $by_level $level]] $least $mean $most $skew]
            set label [expr {$level eq "all" ? "" : "_$level"}]
            figure clock_${kind}${label}_latency_${name}_${tag}_ps [format "%.1f %.1f %.1f" $least $mean $most]
            figure clock_${kind}${label}_skew_${name}_${tag}_ps [format %.1f $skew]
        }
    }
    lassign [summary [lmap entry [dict values $registers] { lindex $entry 1 }]] least mean most skew

    # PORT REGISTERS
    # Registers on the paths from and to the top's ports, and on the paths through each partition's ports.
    set window [expr {max($margin_pct / 100.0 * $period, $margin_floor)}]
    set ports [dict create]
    set everything 100000000
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count $everything \
                     -endpoint_path_count 1] {
        mark_registers $end $clock end ports
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $everything \
                     -endpoint_path_count 4] {
        mark_registers $end $clock start ports
    }
    foreach instance $instances {
        foreach end [find_timing_paths -through [get_pins $instance/*] -path_delay max \
                         -group_path_count $everything -endpoint_path_count 4] {
            mark_registers $end $clock both ports
        }
    }

    set worst 0.0
    set outside 0
    set counted [dict create]
    set offsets [dict create]
    set report [open $out/port_registers_$name.txt w]
    foreach pin [dict keys $ports] {
        if {![dict exists $registers $pin]} continue
        lassign [dict get $registers $pin] level time
        set offset [expr {$time - $mean}]
        dict incr counted $level
        dict lappend offsets $level $offset
        puts $report [format "%-11s %8.1f %8.1f %s" $level $time $offset [get_full_name $pin]]
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $window} {
            incr outside
            if {$outside <= 10} {
                puts [format "  %s at %.1f ps, %+.1f ps from the mean" [get_full_name $pin] $time $offset]
            }
        }
    }
    close $report
    dict for {level values} $offsets {
        set values [lsort -real $values]
        puts [format "  %-8s port registers %-11s %5d, %+7.1f to %+7.1f ps from the mean" $name $level \
            [llength $values] [lindex $values 0] [lindex $values end]]
        figure port_offset_${level}_${name}_${tag}_ps [format "%.1f %.1f" [lindex $values 0] [lindex $values end]]
    }
    figure port_skew_${name}_${tag}_ps [format %.1f $worst]
    held [expr {[dict size $counted] > 0}] "clock $name: port registers at [lmap {level count} $counted { format %s:%d $level $count }]"
    held [expr {$outside == 0}] [format "clock %s: %d port registers outside %.1f ps of the mean of %.1f ps, worst %+.1f ps" \
        $name $outside $window $mean $worst]
}

verdict $check
