set check "flat timing"
source [file join [file dirname [info script]] session.tcl]

set tag ${mode}_$corner
set out $::env(FLAT_OUT)
file mkdir $out
set shown $::env(FLAT_PATHS)

# The level of a pin: a partition instance, the top's own logic or a port of the top.
proc level_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name $pin]
    foreach instance $::instances {
        if {[string first $instance/ $name] == 0} { return $instance }
    }
    return top
}

proc object_of {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} { return $port }
    get_pins $name
}

# Every register takes a clock edge.
set registers [all_registers -clock_pins]
set unclocked [lmap pin $registers { if {[get_property $pin arrival_max] ne ""} continue; set pin }]
held [expr {[llength $registers] > 0 && [llength $unclocked] == 0}] \
    "[llength $unclocked] of [llength $registers] register clock pins without a clock arrival"
foreach pin [lrange $unclocked 0 4] { puts "  no clock at [get_full_name $pin]" }

# ENDPOINTS
# The worst path to every endpoint, grouped by the levels of its start and end. A group whose levels differ
# and that touches a partition crosses a partition boundary.
foreach {side check_name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
    set count 0
    set worst ""
    set total 0.0
    set failing 0
    set groups [dict create]
    foreach end $ends {
        set slack [$end slack]
        incr count
        set key "[level_of [get_property $end startpoint]] [level_of [$end pin]]"
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 $slack 0.0 $end]
        }
        lassign [dict get $groups $key] group_count group_worst group_total group_end
        incr group_count
        if {$slack < 0} { set group_total [expr {$group_total + $slack}] }
        if {$slack < $group_worst} {
            set group_worst $slack
            set group_end $end
        }
        dict set groups $key [list $group_count $group_worst $group_total $group_end]
    }

    held [expr {$count > 0}] "$count $check_name endpoints timed"
    if {$count == 0} continue
    figure ${check_name}_wns_${tag}_ps [ps $worst]
    figure ${check_name}_tns_${tag}_ps [ps $total]
    figure ${check_name}_failing_${tag} $failing
    held [expr {$worst >= 0}] [format "%s: worst slack %s ps, %d failing endpoints, TNS %s ps" \
        $check_name [ps $worst] $failing [ps $total]]

    # Worst path of each group, and every group that crosses a boundary in full
    set crossing_worst ""
    set crossings 0
    set report $out/${check_name}_crossings.txt
    set channel [open $report w]
    close $channel
    foreach key [lsort [dict keys $groups]] {
        lassign $key from to
        lassign [dict get $groups $key] group_count group_worst group_total group_end
        set crosses [expr {$from ne $to && ([lsearch $instances $from] >= 0 || [lsearch $instances $to] >= 0)}]
        puts [format "  %-5s %-12s to %-12s %7d endpoints, worst %9s ps, TNS %11s ps%s" $check_name $from $to \
            $group_count [ps $group_worst] [ps $group_total] [expr {$crosses ? ", crosses" : ""}]]
        if {!$crosses} continue
        incr crossings $group_count
        if {$crossing_worst eq "" || $group_worst < $crossing_worst} { set crossing_worst $group_worst }
        set start [get_full_name [get_property $group_end startpoint]]
        set finish [get_full_name [$group_end pin]]
        puts "        from $start"
        puts "        to   $finish"
        report_checks -path_delay $side -from [object_of $start] -to [object_of $finish] \
            -format full_clock_expanded -digits 2 >> $report
    }
    held [expr {$crossings > 0}] "$crossings $check_name endpoints on paths that cross a partition boundary"
    if {$crossings > 0} {
        figure ${check_name}_crossing_wns_${tag}_ps [ps $crossing_worst]
    }

    # The worst paths over all levels
    report_checks -path_delay $side -group_path_count $shown -endpoint_path_count 1 -format full_clock_expanded \
        -digits 2 > $out/${check_name}_paths.txt
    puts "  worst $check_name paths in $out/${check_name}_paths.txt, boundary paths in $report"
}

verdict $check
