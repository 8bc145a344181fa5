set misses 0
set item "$::env(B0_LEVEL) $::env(B0_MODE) $::env(B0_CORNER)"
proc held {ok text} {
    if {$ok} {
        puts "ok:   $::item: $text"
    } else {
        puts "MISS: $::item: $text"
        incr ::misses
    }
}
proc verdict {} {
    if {$::misses > 0} {
        puts "$::item: B0 TARGETS FAILED: $::misses misses"
        exit 1
    }
    puts "$::item: B0 TARGETS PASSED"
    exit 0
}
proc stop {text} {
    held 0 $text
    verdict
}

set hold_least $::env(B0_HOLD_UNCERTAINTY_PS)
set transition_most $::env(B0_MAX_TRANSITION_PS)

# INPUTS
foreach name {B0_NETLIST B0_SDC} {
    if {![file isfile $::env($name)]} { stop "no file $::env($name) ($name)" }
}
foreach name {B0_LIBS B0_LEFS} {
    if {[llength $::env($name)] == 0} { stop "no files in $name" }
    foreach path $::env($name) {
        if {![file isfile $path]} { stop "no file $path ($name)" }
    }
}

# The layout flow reads the constraints with the test controls free. Here they are read as the mode says.
if {[info exists ::env(FLOW_TEST_PORTS)]} { stop "FLOW_TEST_PORTS is set, so the SDC leaves the test controls free" }

# DESIGN
foreach library $::env(B0_LIBS) { read_liberty $library }
foreach lef $::env(B0_LEFS) { read_lef $lef }
read_verilog $::env(B0_NETLIST)
link_design $::env(B0_TOP)

# CONSTRAINTS
# The clock tree is not marked as built, so the port budgets count from the clock edge. That moves no
# uncertainty or design rule, which are all that is read back here.
if {[catch { read_sdc $::env(B0_SDC) } message]} { stop "$::env(B0_SDC) does not read: $message" }
write_sdc $::env(B0_WRITTEN)

# The written file gives times in the session's unit, which the first Liberty file sets. The unit's scale
# is held in single precision, so times are rounded to the file's four decimals.
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc number {text} {
    if {![string is double -strict $text]} { return "" }
    expr {round($text * $::to_ps * 1e4) / 1e4}
}

# WRITTEN CONSTRAINTS
set channel [open $::env(B0_WRITTEN)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set hold [dict create]
set design_transition ""
set unparsed 0
foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match "set_clock_uncertainty *" $line]} {
        if {[regexp {^set_clock_uncertainty (?:-(setup|hold) )?(\S+) (\S+)$} $line -> side value clock]
            && [number $value] ne ""} {
            if {$side ne "setup"} { dict set hold $clock [number $value] }
        } elseif {[regexp {^set_clock_uncertainty (?:-(setup|hold) )?(\S+) \[get_(?:ports|pins) \{([^\}]*)\}\]$} \
                      $line -> side value pin] && [number $value] ne ""} {
            if {$side eq "setup"} continue
            held [expr {[number $value] >= $hold_least}] \
                [format "pin %s hold uncertainty %.2f ps, at least %s ps" $pin [number $value] $hold_least]
        } elseif {[regexp {^set_clock_uncertainty -(?:rise|fall)_from \[get_clocks \{([^\}]*)\}\] -(?:rise|fall)_to \[get_clocks \{([^\}]*)\}\]\s+(?:-(setup|hold) )?(\S+)$} \
                      $line -> from to side value] && [number $value] ne ""} {
            # An uncertainty between two clocks replaces that of the capturing clock on their paths.
            if {$side eq "setup"} continue
            held [expr {[number $value] >= $hold_least}] \
                [format "from %s to %s hold uncertainty %.2f ps, at least %s ps" $from $to [number $value] $hold_least]
        } else {
            held 0 "unparsed line: $line"
        }
    } elseif {[string match "set_max_transition *" $line]} {
        if {[regexp {^set_max_transition (\S+) \[current_design\]$} $line -> value] && [number $value] ne ""} {
            set design_transition [number $value]
        } elseif {[regexp {^set_max_transition (?:-(?:clock|data)_path )?(?:-(?:rise|fall) )?(\S+) \[get_(?:clocks|ports|pins|cells) \{[^\}]*\}\]$} \
                      $line -> value] && [number $value] ne ""} {
            # A limit on a clock, port, pin or cell adds to the design's limit and can only tighten it.
            puts "note: $::item: $line"
        } else {
            held 0 "unparsed line: $line"
        }
    }
}

# HOLD UNCERTAINTY
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach name $::env(B0_CLOCKS) {
    if {$name ni $clocks} { held 0 "clock $name is not defined (clocks: $clocks)" }
}
foreach name $clocks {
    if {![dict exists $hold $name]} {
        held 0 "clock $name has no hold uncertainty"
        continue
    }
    held [expr {[dict get $hold $name] >= $hold_least}] \
        [format "clock %s hold uncertainty %.2f ps, at least %s ps" $name [dict get $hold $name] $hold_least]
}

# CLOCK PERIODS
# Given only for a grade whose period differs from the base's, as clock:ps.
if {[info exists ::env(B0_PERIODS)]} {
    foreach entry $::env(B0_PERIODS) {
        lassign [split $entry :] name period
        if {$name ni $clocks} { continue }
        set actual [number [get_property [get_clocks $name] period]]
        held [expr {$actual ne "" && abs($actual - $period) < 0.01}] \
            [format "clock %s period %s ps, %s ps wanted" $name $actual $period]
    }
}

# MAX TRANSITION
if {$design_transition eq ""} {
    held 0 "design max transition not set"
} else {
    held [expr {$design_transition <= $transition_most}] \
        [format "design max transition %.2f ps, at most %s ps" $design_transition $transition_most]
}

verdict
