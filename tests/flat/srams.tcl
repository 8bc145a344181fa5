set check "sram timing"
source [file join [file dirname [info script]] session.tcl]

set tag ${mode}_$corner
set out $::env(FLAT_OUT)
file mkdir $out
set shown $::env(FLAT_PATHS)
set everything 100000000

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "fast" ? "min" : "max"}]
set check_name [expr {$side eq "max" ? "setup" : "hold"}]

# MACROS BY LEVEL
# A macro inside a partition instance belongs to the partition, any other to the top.
set macros [dict create]
foreach master $::env(FLAT_TYPICAL_ONLY) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
        set level top
        foreach instance $instances {
            if {[string first $instance/ [get_full_name $cell]] == 0} { set level partition }
        }
        dict lappend macros $level $cell
    }
}
foreach level {partition top} {
    held [dict exists $macros $level] \
        "[expr {[dict exists $macros $level] ? [llength [dict get $macros $level]] : 0}] macros at the $level level"
}

proc describe {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    format "%9s ps from %s to %s" [ps [$end slack]] $start $finish
}

proc by_slack {first second} {
    expr {[$first slack] < [$second slack] ? -1 : [$first slack] > [$second slack] ? 1 : 0}
}

proc object_of {name} {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} { return $port }
    get_pins $name
}

# PATHS INTO AND OUT OF THE MACROS
# The worst path to every endpoint that a macro captures, and from every macro to each endpoint it reaches.
foreach level [lsort [dict keys $macros]] {
    set cells [dict get $macros $level]
    foreach direction {into from} {
        if {$direction eq "into"} {
            set ends [find_timing_paths -path_delay $side -to $cells -group_path_count $everything \
                          -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -path_delay $side -from $cells -group_path_count $everything \
                          -endpoint_path_count 1]
        }
        set ends [lsort -command by_slack [lmap end $ends { if {[$end is_unconstrained]} continue; set end }]]
        set label [expr {$direction eq "into" ? "into" : "out of"}]
        held [expr {[llength $ends] > 0}] "$check_name: [llength $ends] endpoints on paths $label the $level macros"
        if {[llength $ends] == 0} continue

        set worst [lindex $ends 0]
        set failing [llength [lmap end $ends { if {[$end slack] >= 0} continue; set end }]]
        figure sram_${check_name}_${level}_${direction}_${tag}_ps [ps [$worst slack]]
        puts [format "  %s %s the %s macros: worst %s ps, %d of %d endpoints below zero" $check_name $label $level \
            [ps [$worst slack]] $failing [llength $ends]]
        foreach end [lrange $ends 0 [expr {$shown - 1}]] {
            puts "    [describe $end]"
        }

        set report $out/sram_${check_name}_${level}_${direction}.txt
        set channel [open $report w]
        close $channel
        foreach end [lrange $ends 0 [expr {$shown - 1}]] {
            report_checks -path_delay $side -from [object_of [get_full_name [get_property $end startpoint]]] \
                -to [object_of [get_full_name [$end pin]]] -format full_clock_expanded -digits 2 >> $report
        }
    }
}

verdict $check
