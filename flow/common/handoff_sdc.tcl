# HAND-OFF CONSTRAINTS
# One session a mode and corner. The level is timed on its routed database and extraction with the mode's
# constraints, whose port budgets count from the clock arrival at a reference register. The written SDC
# carries that arrival as a figure, so that it stands alone and names no file. A second session reads the
# written SDC back and must give every port path the slack of the first.
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
read_db $::env(FLOW_ODB)
set ::clock_tree_built 1
if {$::env(FLOW_HANDOFF_STEP) eq "write"} {
    read_sdc $::env(FLOW_SDC)
} else {
    read_sdc $::env(FLOW_OUT)
}
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(FLOW_SPEF)

# PORT PATH SLACKS
# Worst slack at each endpoint of the paths from the data inputs and to the outputs, late and early. The
# comparison leaves out clock reconvergence pessimism removal, because a written figure can't share clock
# tree with the register that launches to an output.
proc port_slacks {} {
    set ::sta_crpr_enabled 0
    set found {}
    foreach {kind delay ends} {
        from_inputs max {-from [all_inputs -no_clocks]}
        from_inputs min {-from [all_inputs -no_clocks]}
        to_outputs max {-to [all_outputs]}
        to_outputs min {-to [all_outputs]}
    } {
        set command "report_checks $ends -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -format end -digits 4"
        with_output_to_variable text { eval $command }
        foreach line [split $text \n] {
            if {[regexp {^(\S+) \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line \
                    -> endpoint required actual slack]} {
                dict set found "$kind $delay $endpoint" $slack
            }
        }
    }
    return $found
}

if {$::env(FLOW_HANDOFF_STEP) eq "check"} {
    set reference [open $::env(FLOW_OUT).slacks]
    set expected [read $reference]
    close $reference
    set now [port_slacks]
    set misses 0
    if {[dict size $now] != [dict size $expected] || [dict size $now] == 0} {
        puts "MISS [dict size $now] port path endpoints timed, [dict size $expected] expected"
        incr misses
    }
    dict for {key slack} $expected {
        if {![dict exists $now $key]} {
            puts "MISS $key not timed"
            incr misses
        } elseif {abs([dict get $now $key] - $slack) > 0.05} {
            puts "MISS $key slack [dict get $now $key], [format %.4f $slack] with the source constraints"
            incr misses
        }
    }
    puts "[dict size $expected] port path endpoints compared, $misses misses"
    if {$misses} { puts FAILED; exit 1 }
    puts PASSED
    exit
}

# REFERENCE ARRIVALS
# Early and late arrival of a rising clock at a pin, in ps.
proc arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 4 [get_pins $pin] }
    foreach line [split $text \n] {
        if {[regexp "^\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
            return [list $early $late]
        }
    }
    error "no rising arrival of $clock at $pin"
}

set written $::env(FLOW_OUT).written
write_sdc -digits 4 $written
set in [open $written]
set lines [split [read $in] \n]
close $in

set body {}
set references {}
foreach line $lines {
    if {[string match "# generated-by*" $line]} continue
    if {[regexp {^(set_(?:input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command value options pin ports]} {
        regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
        if {![dict exists $references "$clock $pin"]} {
            dict set references "$clock $pin" [arrival $clock $pin]
        }
        lassign [dict get $references "$clock $pin"] early late
        set min [string match "* -min *" " $options "]
        if {$command eq "set_input_delay"} {
            set value [expr {$value + ($min ? $early : $late)}]
        } else {
            set value [expr {$value - ($min ? $late : $early)}]
        }
        set line [format "%s %.4f %s %s" $command $value $options $ports]
    }
    lappend body $line
}

set out [open $::env(FLOW_OUT) w]
puts $out "# Standalone constraints of $::env(DESIGN_NAME), revision $::env(FLOW_REVISION), mode $::env(FLOW_MODE),\
    corner $::env(FLOW_CORNER_NAME)."
puts $out "# Written from the routed database and its extraction with $::env(FLOW_SDC)\
    by flow/common/handoff_sdc.tcl."
puts $out "#"
puts $out "# The port budgets count from the clock's arrival at a reference register near the mean arrival of the"
puts $out "# port registers. The arrival (ps) is added to each input delay, late for -max and early for -min, and"
puts $out "# taken from each output delay, early for -max and late for -min. The credit for clock tree shared"
puts $out "# between the reference and the launching register is left out, so output budgets read that much tighter."
foreach clock [lsort -unique [lmap key [dict keys $references] { lindex $key 0 }]] {
    puts $out [format "#   %-8s mean arrival at its registers %.1f" $clock [mean_clock_arrival $clock]]
}
dict for {key times} $references {
    lassign $key clock pin
    puts $out [format "#   %-8s reference %s early %.1f late %.1f" $clock $pin {*}$times]
}
puts $out [join $body \n]
close $out
file delete $written

# Port path slacks with the source constraints, for the check session
set slacks [open $::env(FLOW_OUT).slacks w]
puts $slacks [port_slacks]
close $slacks
