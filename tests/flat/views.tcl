set check "view check"
set session $::env(VIEW_SESSION)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set out $::env(FLAT_OUT)
file mkdir $out

# PORT GROUPS
# Name, clock, inputs and outputs of each group of port paths.
set groups {
    link     clk     {dec_credit[*]}                               {dec_valid dec_carrier[*] dec_data[*] dec_ready}
    samples  clk     {chn_valid[*] chn_data[*]}                    {}
    register reg_clk {reg_req reg_we reg_addr[*] reg_wdata[*]}     {reg_ack reg_rdata[*]}
}

# CHECK CONSTRAINTS
# The port delays count from the clock edge at the port, so that the model's arcs are compared as they stand.
# The register port is asynchronous to the core clock.
set sdc $out/check.sdc
set channel [open $sdc w]
puts $channel "create_clock -name clk -period 709 \[get_ports clk\]"
puts $channel "create_clock -name reg_clk -period 10000 \[get_ports reg_clk\]"
puts $channel "set_clock_groups -asynchronous -group clk -group reg_clk"
foreach {group clock inputs outputs} $groups {
    if {[llength $inputs] > 0} { puts $channel "set_input_delay -clock $clock 0 \[get_ports {$inputs}\]" }
    if {[llength $outputs] > 0} { puts $channel "set_output_delay -clock $clock 0 \[get_ports {$outputs}\]" }
}
puts $channel "set_load 5 \[all_outputs\]"
close $channel

if {$session eq "flat"} {
    # FLAT DESIGN
    set ::env(FLAT_SDC) $sdc
    source [file join [file dirname [info script]] session.tcl]
} elseif {$session eq "model"} {
    source [file join [file dirname [info script]] report.tcl]
    puts "$check of $top at the $corner corner against $::env(VIEW_LIBRARY)"

    # MODEL
    # A wrapper holds the view's cell with every pin wired to a port of the same name.
    foreach file [list $::env(VIEW_LIBRARY) $::env(VIEW_FLAT_SLACKS) $::env(VIEW_TECH_LEF)] {
        if {![file isfile $file]} { stop "no file $file" }
    }
    read_liberty $::env(VIEW_LIBRARY)
    set cell [get_lib_cells -quiet */$top]
    if {[llength $cell] != 1} { stop "no cell $top in $::env(VIEW_LIBRARY)" }

    # Buses are rebuilt from their bits, since Liberty readers differ in whether they list a bus or its bits.
    set bits_of_cell {}
    set pins [$cell liberty_port_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set direction [get_property $pin direction]
        if {[$pin is_bus]} {
            set members [$pin member_iterator]
            while {[$members has_next]} { lappend bits_of_cell [list [get_name [$members next]] $direction] }
            $members finish
        } else {
            lappend bits_of_cell [list [get_name $pin] $direction]
        }
    }
    $pins finish
    set directions [dict create]
    set indices [dict create]
    foreach bit $bits_of_cell {
        lassign $bit name direction
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend indices $base $index
        } else {
            set base $name
        }
        dict set directions $base $direction
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $indices $name]} {
            set bits [dict get $indices $name]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set wrapper $out/model.v
    set channel [open $wrapper w]
    puts $channel "module ${top}_model ([join [lmap line $declarations { lindex [string trimright $line {;}] end }] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $top u_model (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel

    # A timer that links into a layout database wants a LEF master for the cell, of which only the pins
    # matter here.
    set abstract $out/model.lef
    set channel [open $abstract w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nMACRO $top\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;"
    foreach bit $bits_of_cell {
        lassign $bit name direction
        puts $channel "  PIN $name\n    DIRECTION [string toupper $direction] ;\n  END $name"
    }
    puts $channel "END $top\nEND LIBRARY"
    close $channel
    if {[llength [info commands read_lef]] > 0} {
        read_lef $::env(VIEW_TECH_LEF)
        read_lef $abstract
    }
    read_verilog $wrapper
    link_design ${top}_model

    # With an ideal clock the timer takes the view's clock tree path off its arcs, so the clocks are
    # propagated here too.
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} else {
    source [file join [file dirname [info script]] report.tcl]
    stop "unknown session $session, flat or model"
}

# DERATES AND UNCERTAINTY
# As the top's functional constraints, in both sessions. The view holds no clock uncertainty and gives its
# clock-to-output arcs without the derate, while its setup and hold tables already carry the derated paths,
# which a cell delay derate leaves alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_clock_uncertainty -setup $::env(VIEW_SETUP_UNCERTAINTY) [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold $::env(VIEW_HOLD_UNCERTAINTY) [get_clocks {clk reg_clk}]

# PORT SLACKS
# The slack at a port is that of its worst path, to a register or check for an input and from one for an
# output. An unconstrained port has none.
proc slack_of {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    format %.2f $value
}

set checked [dict create]
foreach {group clock inputs outputs} $groups {
    foreach pattern [concat $inputs $outputs] {
        set ports [get_ports -quiet $pattern]
        held [expr {[llength $ports] > 0}] "$group: [llength $ports] ports match $pattern"
        foreach port $ports { dict set checked [get_full_name $port] $group }
    }
}

set slacks $out/$session.slacks
set channel [open $slacks w]
puts $channel "corner $corner"
foreach port [lsort -dictionary -unique [lmap port [get_ports *] { get_full_name $port }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {[dict exists $checked $port]} {
        puts $channel [list $port $direction [dict get $checked $port] [slack_of $object max] [slack_of $object min]]
    } else {
        puts $channel [list $port $direction - - -]
    }
}
close $channel
puts "  port slacks in $slacks"

if {$session eq "flat"} {
    # INSERTION DELAY
    # The mean arrival of each clock at the registers' clock pins, early and late, from the edge at its
    # port, and the earliest and latest arrival at any sink, SRAMs included, as the view's clock tree path
    # gives them. Clock gates pass the clock on and are no sinks. The figures are taken once with the
    # clock ports undriven, as the view is written, and once with the top's driving cell on them.
    proc insertion {label} {
        foreach clock_name {clk reg_clk} {
            set clock [get_clocks $clock_name]
            set registers [dict create top {} all {}]
            set sinks [dict create top {} all {}]
            foreach edge {rise fall} {
                foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell is_clock_gate]} continue
                    set early [get_property $pin arrival_min_$edge]
                    set late [get_property $pin arrival_max_$edge]
                    if {$early eq "" || $late eq ""} continue
                    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
                    set times [list [expr {$early - $offset}] [expr {$late - $offset}]]
                    set levels all
                    if {[lsearch -exact $::instances [lindex [split [get_full_name $pin] /] 0]] < 0} { lappend levels top }
                    foreach level $levels {
                        dict lappend sinks $level $times
                        if {[get_property $cell is_macro] || [get_property $cell is_memory]} continue
                        dict lappend registers $level $times
                    }
                }
            }
            foreach level {top all} {
                set times [dict get $registers $level]
                if {[llength $times] == 0} {
                    held 0 "clock $clock_name reaches no register of level $level"
                    continue
                }
                set early [lmap time $times { lindex $time 0 }]
                set late [lmap time $times { lindex $time 1 }]
                set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
                set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
                set least [tcl::mathfunc::min {*}[lmap time [dict get $sinks $level] { lindex $time 0 }]]
                set most [tcl::mathfunc::max {*}[lmap time [dict get $sinks $level] { lindex $time 1 }]]
                puts [format "  %-8s %-4s %6d registers, mean arrival early %6.1f late %6.1f ps, sinks from %6.1f to %6.1f ps" \
                    $clock_name $level [llength $times] $mean_early $mean_late $least $most]
                figure ${label}_${clock_name}_${level}_${::corner}_ps [format "%.1f %.1f" $mean_early $mean_late]
                figure ${label}_tree_${clock_name}_${level}_${::corner}_ps [format "%.1f %.1f" $least $most]
            }
        }
    }
    insertion insertion
    set_driving_cell -lib_cell $::env(VIEW_CLOCK_DRIVER) [get_ports {clk reg_clk}]
    insertion insertion_driven
    verdict $check
}

# VIEW CLOCK TREE
# The view's own clock tree path of each clock pin at zero transition, for comparison with the flat figures.
set channel [open $::env(VIEW_LIBRARY)]
set text [read $channel]
close $channel
foreach clock_name {clk reg_clk} {
    set start [string first "pin(\"$clock_name\")" $text]
    set block [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set figures {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        if {[regexp "timing_type : $type;\[^v\]*values\\(\"(\[-0-9.\]+)" $block -> value]} { lappend figures $value }
    }
    if {[llength $figures] == 2} {
        figure view_clock_tree_${clock_name}_${corner}_ps [join $figures]
    } else {
        puts "  the view gives no clock tree path for $clock_name"
    }
}

# COMPARISON
# Every port of either session must be in the other, and every checked port constrained in both, with the
# model's setup and hold slack within the tolerance of flat timing.
proc read_slacks {file} {
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set ports [dict create]
    foreach line [lrange $lines 1 end] { dict set ports [lindex $line 0] [lrange $line 1 end] }
    list [lindex [lindex $lines 0] 1] $ports
}
lassign [read_slacks $::env(VIEW_FLAT_SLACKS)] flat_corner flat
lassign [read_slacks $slacks] model_corner model
if {$flat_corner ne $corner} { stop "the flat slacks are of the $flat_corner corner, not $corner" }

set tolerance $::env(VIEW_TOLERANCE_PS)
set only_flat [lmap port [dict keys $flat] { if {[dict exists $model $port]} continue; set port }]
set only_model [lmap port [dict keys $model] { if {[dict exists $flat $port]} continue; set port }]
held [expr {[llength $only_flat] == 0}] "[llength $only_flat] ports of the flat design missing from the view: [lrange $only_flat 0 9]"
held [expr {[llength $only_model] == 0}] "[llength $only_model] ports of the view missing from the flat design: [lrange $only_model 0 9]"

set shown 20
set worst_difference 0.0
foreach {group clock inputs outputs} $groups {
    set count 0
    set outside 0
    set worst [dict create]
    foreach port [lsort -dictionary [dict keys $flat]] {
        lassign [dict get $flat $port] direction flat_group flat_setup flat_hold
        if {$flat_group ne $group} continue
        incr count
        if {![dict exists $model $port]} continue
        lassign [dict get $model $port] model_direction model_group model_setup model_hold
        set problems {}
        if {$model_direction ne $direction} { lappend problems "is an $direction in the flat design and an $model_direction in the view" }
        foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
            if {$flat_slack eq "none" || $model_slack eq "none"} {
                lappend problems "$side unconstrained in the [expr {$flat_slack eq "none" ? "flat design" : "model"}]"
                continue
            }
            set difference [expr {$model_slack - $flat_slack}]
            if {![dict exists $worst $side] || abs($difference) > abs([lindex [dict get $worst $side] 2])} {
                dict set worst $side [list $flat_slack $model_slack $difference $port]
            }
            foreach {kind slack} [list flat $flat_slack model $model_slack] {
                set key ${side}_$kind
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
            }
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s slack %.2f ps in the model, %.2f ps flat, %+.2f ps" $side $model_slack \
                    $flat_slack $difference]
            }
        }
        if {[llength $problems] > 0} {
            incr outside
            if {$outside <= $shown} { puts "MISS: $group $port [join $problems {, }]" }
        }
    }
    held [expr {$count > 0}] "$group: $count ports in the flat design"
    if {$outside > $shown} { puts "  $group: [expr {$outside - $shown}] more ports outside, not shown" }
    incr ::misses $outside
    foreach side {setup hold} {
        if {![dict exists $worst $side]} continue
        lassign [dict get $worst $side] flat_slack model_slack difference port
        puts [format "  %-8s %-5s worst slack flat %9.2f model %9.2f ps, largest difference %+6.2f ps at %s" $group $side \
            [dict get $worst ${side}_flat] [dict get $worst ${side}_model] $difference $port]
        figure view_${side}_${group}_${corner}_ps [format "%.2f %.2f" [dict get $worst ${side}_flat] [dict get $worst ${side}_model]]
        figure view_${side}_difference_${group}_${corner}_ps [format %+.2f $difference]
        if {abs($difference) > abs($worst_difference)} { set worst_difference $difference }
    }
    held [expr {$outside == 0}] "$group: [expr {$count - $outside}] of $count ports within $tolerance ps of flat timing"
}
figure view_difference_${corner}_ps [format %+.2f $worst_difference]

verdict $check
