# PLAN
set partition_master str_carrier
set partitions {u_carrier0 u_carrier1 u_carrier2 u_carrier3}   ;# north to south
set partition_chains 16
set aspect_ratio 1.4            ;# height over width
set channel_limit 12.0
set west_strip 10.0
set south_channel 10.0
set merge_master fakeregfile_128x64
set merge_per_carrier 2
set macro_inset 8.0             ;# macro column to the east core edge
set macro_grid_step 1.728       ;# M7 track grid of the macro column
set halo 2.0
set pin_sides {
    west {chn_*}
    east {dec_*}
    south {clk reg_clk rst_n reg_rst_n scan_en test_mode scan_in* scan_out* reg_*}
}
set top_layer M7
set supply_pin_layer M9

# OUTLINE
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_height / $die_width}]
if {abs($aspect - $aspect_ratio) > 0.1} {
    miss [format "die %.2f x %.2f um is %.2f times as tall as wide, not about %s" $die_width $die_height $aspect $aspect_ratio]
} else {
    pass [format "die %.2f x %.2f um, %.2f times as tall as wide" $die_width $die_height $aspect]
}

# PARTITIONS
# They stack north to south in carrier order, all R0 and flush with the west strip, with channels of at
# most the limit between them and the south channel below the last.
set boxes {}
foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
        miss "no partition $name of $partition_master"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        miss "partition $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ne "R0"} { miss "partition $name is [$inst getOrient], not R0" }
    set box [$inst getBBox]
    dict set boxes $name [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { incr count }
}
if {$count != [llength $partitions]} { miss "$count instances of $partition_master, not [llength $partitions]" }

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
if {[dict size $boxes] == [llength $partitions]} {
    set widest 0.0
    set stacked 1
    foreach upper [lrange $partitions 0 end-1] lower [lrange $partitions 1 end] {
        lassign [dict get $boxes $upper] upper_x0 upper_y0 upper_x1 upper_y1
        lassign [dict get $boxes $lower] lower_x0 lower_y0 lower_x1 lower_y1
        set width [expr {$upper_y0 - $lower_y1}]
        set widest [expr {max($widest, $width)}]
        if {$width < 0 || $width > $channel_limit || $upper_x0 != $lower_x0} {
            miss [format "%s does not stand north of %s in line with a channel of at most %s um (%.2f um)" \
                $upper $lower $channel_limit $width]
            set stacked 0
        }
    }
    if {$stacked} { pass [format "partitions stack north to south in carrier order, channels up to %.2f um" $widest] }
    set before $misses
    lassign [dict get $boxes [lindex $partitions end]] x0 y0 x1 y1
    if {$y0 - $core_ly < $south_channel - 0.01} {
        miss [format "the south channel is %.2f um, under %s" [expr {$y0 - $core_ly}] $south_channel]
    }
    if {$x0 - $core_lx < $west_strip - 0.01} {
        miss [format "the west strip is %.2f um, under %s" [expr {$x0 - $core_lx}] $west_strip]
    }
    foreach name $partitions {
        lassign [dict get $boxes $name] x0 y0 x1 y1
        if {$x0 < $core_lx || $y0 < $core_ly || $x1 > $core_ux || $y1 > $core_uy} { miss "partition $name leaves the core" }
    }
    if {$misses == $before} { pass [format "west strip %.2f um, south channel %.2f um, east strip %.2f um" \
        [expr {$x0 - $core_lx}] [expr {[lindex [dict get $boxes [lindex $partitions end]] 1] - $core_ly}] \
        [expr {$core_ux - $x1}]] }
}

# MERGE BUFFERS
# One column inside the east core edge, R0 so that the pins on the macro's west edge face the merge
# logic, and each carrier's pair level with its partition.
set before $misses
set column {}
set merge_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $merge_master} continue
    incr merge_count
    set name [$inst getName]
    set box [$inst getBBox]
    lappend column [$box xMin]
    if {[$inst getOrient] ne "R0"} { miss "macro $name is [$inst getOrient], not R0 with its pins to the west" }
    # The column is put on the M7 track grid, so it may stand up to one grid step further in.
    set inset [expr {$core_ux - [um [$box xMax]]}]
    if {$inset < $macro_inset - 0.01 || $inset > $macro_inset + $macro_grid_step} {
        miss [format "macro %s stands %.2f um inside the east core edge, not %s" $name $inset $macro_inset]
    }
    if {![regexp {merge\D*(\d+)} $name -> carrier] || $carrier >= [llength $partitions]} {
        miss "macro $name names no carrier"
    } elseif {[dict exists $boxes [lindex $partitions $carrier]]} {
        lassign [dict get $boxes [lindex $partitions $carrier]] x0 y0 x1 y1
        if {[um [$box yMin]] < $y0 || [um [$box yMax]] > $y1} {
            miss [format "macro %s at %.2f to %.2f um is not level with %s (%.2f to %.2f um)" \
                $name [um [$box yMin]] [um [$box yMax]] [lindex $partitions $carrier] $y0 $y1]
        }
    }
}
set expected_macros [expr {$merge_per_carrier * [llength $partitions]}]
if {$merge_count != $expected_macros} { miss "$merge_count macros $merge_master, not $expected_macros" }
if {[llength [lsort -unique $column]] > 1} { miss "the merge macros stand in [llength [lsort -unique $column]] columns" }
if {$misses == $before} { pass [format "%d merge macros in one column %.2f um inside the east core edge, level with their partitions" $merge_count $inset] }

# KEEP-OUTS
# No cell stands on a partition or macro, or within the halo round it.
set reach [expr {round($halo * $dbu)}]
set blocks [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set crowding 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach other $blocks {
        set box [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
            [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} {
            incr crowding
            if {$crowding <= 5} { puts "  [$inst getName] within $halo um of [$other getName]" }
            break
        }
    }
}
if {$crowding > 0} {
    miss "$crowding cells within the $halo um keep-out of a partition or macro"
} else {
    pass "keep-outs of $halo um round [llength $blocks] partitions and macros clear"
}

# PIN SIDES
set wrong 0
set checked 0
foreach {side patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} continue
            incr checked
            if {[side_of $bterm] ne $side} {
                if {$wrong < 10} { miss "pin [$bterm getName] is on the [side_of $bterm] edge, not the $side" }
                incr wrong
            }
            break
        }
    }
}
if {$wrong > 10} { miss "[expr {$wrong - 10}] more pins on the wrong edge" }
if {$wrong == 0} { pass "$checked signal pins on their interface's edge" }

proc pin_y {bterm} {
    set box [$bterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}
set clock [$block findBTerm clk]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$clock eq "NULL"} {
    miss "no clock pin clk"
} else {
    set clock_x [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
    if {[side_of $clock] ne "south" || abs($clock_x - $middle) > 2 * $dbu} {
        miss [format "clock pin on the %s edge at %.2f um, not at the middle of the south edge (%.2f um)" \
            [side_of $clock] [um $clock_x] [um $middle]]
    } else {
        pass [format "clock pin at %.2f um on the south edge" [um $clock_x]]
    }
}

# Each carrier's samples enter level with its partition, and the decoder link is centred on the east edge.
set valid_bits [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[string match {chn_valid\[*\]} [$bterm getName]]} { $bterm getName } else continue }]]
set data_bits [lmap bterm [$block getBTerms] { if {[string match {chn_data\[*\]} [$bterm getName]]} { set bterm } else continue }]
set width [expr {[llength $valid_bits] > 0 ? [llength $data_bits] / [llength $valid_bits] : 0}]
foreach carrier [lsort -integer [lmap name $valid_bits { regsub -all {\D} $name {} }]] {
    set name [lindex $partitions $carrier]
    if {![dict exists $boxes $name]} continue
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set ys [list [pin_y [$block findBTerm "chn_valid\[$carrier\]"]]]
    foreach bterm $data_bits {
        regexp {\[(\d+)\]} [$bterm getName] -> bit
        if {$bit / $width == $carrier} { lappend ys [pin_y $bterm] }
    }
    set ys [lsort -real $ys]
    if {[lindex $ys 0] < $y0 || [lindex $ys end] > $y1} {
        miss [format "samples of carrier %d enter at %.2f to %.2f um, not level with %s (%.2f to %.2f um)" \
            $carrier [lindex $ys 0] [lindex $ys end] $name $y0 $y1]
    } else {
        pass [format "samples of carrier %d enter at %.2f to %.2f um, level with %s" $carrier [lindex $ys 0] [lindex $ys end] $name]
    }
}
set link [lmap bterm [$block getBTerms] { if {[string match dec_* [$bterm getName]]} { pin_y $bterm } else continue }]
if {[llength $link] > 0} {
    set centre [expr {([lindex [lsort -real $link] 0] + [lindex [lsort -real $link] end]) / 2}]
    set die_centre [expr {$die_height / 2}]
    if {abs($centre - $die_centre) > 0.05 * $die_height} {
        miss [format "the decoder link is centred at %.2f um, not near the middle of the east edge (%.2f um)" $centre $die_centre]
    } else {
        pass [format "the decoder link is centred at %.2f um on the east edge" $centre]
    }
}

# PARTITION CHAINS
# Chain k of carrier c enters at scan input c * 16 + k, reaches the partition's own scan input k through
# buffers alone, and leaves from its scan output k for the top's scan output of the same number.
proc through_buffers {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
        set further {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] }
            }
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                    continue
                }
                set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
                set outputs [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else continue }]
                if {[llength $inputs] == 1 && [llength $outputs] == 1} { lappend further [[lindex $outputs 0] getNet] }
            }
        }
        set nets $further
    }
    return $found
}
set passing 0
foreach name $partitions {
    set carrier [lsearch $partitions $name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    for {set chain 0} {$chain < $partition_chains} {incr chain} {
        set number [expr {$carrier * $partition_chains + $chain}]
        set port [$block findBTerm "$::env(FLOW_SCAN_IN_PORT)\[$number\]"]
        set inner_in "$name/$::env(FLOW_SCAN_IN_PORT)\[$chain\]"
        set inner_out [$inst findITerm "$::env(FLOW_SCAN_OUT_PORT)\[$chain\]"]
        set outer_out "$::env(FLOW_SCAN_OUT_PORT)\[$number\]"
        set fault ""
        if {$port eq "NULL" || $inner_out eq "NULL"} {
            set fault "chain $number of $name has no scan input or output"
        } elseif {[set reached [through_buffers [$port getNet]]] ne [list $inner_in]} {
            set fault "scan input $number reaches [expr {[llength $reached] ? $reached : {nothing}}], not $inner_in alone"
        } elseif {[set reached [through_buffers [$inner_out getNet]]] ne [list $outer_out]} {
            set fault "$name/[[$inner_out getMTerm] getName] reaches [expr {[llength $reached] ? $reached : {nothing}}], not $outer_out alone"
        }
        if {$fault eq ""} {
            incr passing
        } elseif {$passing + 5 > $number} {
            puts "  $fault"
        }
    }
}
set expected_passing [expr {$partition_chains * [llength $partitions]}]
if {$passing == $expected_passing} {
    pass "$passing partition chains pass through the top to their own ports"
} else {
    miss "$passing of $expected_passing partition chains pass through the top to their own ports"
}
