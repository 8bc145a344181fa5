# UTILIZATION AND OUTLINE
# Fill and decap cells that routing adds are left out, so that a routed layout reads as placed.
set filled 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set filled [expr {$filled + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set utilization [expr {100.0 * $filled / ($core_width * $core_height)}]
set target $::env(FLOW_UTILIZATION)
if {$target != 62} { miss "the flow's target utilization is $target%, not 62%" }
if {$utilization < $target - 4 || $utilization > $target + 8} {
    miss [format "placed utilization %.1f%% is outside %d%% less 4 to plus 8 points" $utilization $target]
} else {
    pass [format "placed utilization %.1f%% (target %d%%)" $utilization $target]
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $::env(FLOW_ASPECT_RATIO)) > 0.1} {
    miss [format "core aspect ratio %.2f, not %s" $aspect $::env(FLOW_ASPECT_RATIO)]
} else {
    pass [format "core %.2f x %.2f um, aspect ratio %.2f" $core_width $core_height $aspect]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != $::env(FLOW_MACRO_COUNT)} {
    miss "[llength $macros] macros, not $::env(FLOW_MACRO_COUNT)"
}
set halo [expr {round($::env(FLOW_MACRO_HALO) * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "MY"} {
        miss "macro $name is [$macro getOrient], not mirrored (MY) with its pins to the east"
    }
    set inset [um [expr {[$box xMin] - [$core xMin]}]]
    if {abs($inset - $::env(FLOW_MACRO_INSET)) > 0.5} {
        miss [format "macro %s stands %.2f um inside the west core edge, not %s" $name $inset $::env(FLOW_MACRO_INSET)]
    }
    set crowding 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr crowding
        }
    }
    if {$crowding > 0} {
        miss "$crowding cells lie within the $::env(FLOW_MACRO_HALO) um keep-out of macro $name"
    } else {
        pass [format "macro %s keep-out of %s um clear" $name $::env(FLOW_MACRO_HALO)]
    }
}

# PIN SIDES
set wrong 0
set checked 0
foreach {side patterns} $::env(FLOW_PIN_SIDES) {
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} continue
            incr checked
            if {[side_of $bterm] ne $side} {
                miss "pin [$bterm getName] is on the [side_of $bterm] edge, not the $side"
                incr wrong
            }
        }
    }
}
set clock [$block findBTerm $::env(FLOW_CLOCK_PORT)]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_x [expr {([[$clock getBBox] xMin] + [[$clock getBBox] xMax]) / 2.0}]
if {[side_of $clock] ne "south" || abs($clock_x - $middle) > 2 * $dbu} {
    miss [format "clock pin on the %s edge at %.2f um, not at the middle of the south edge (%.2f um)" \
        [side_of $clock] [um $clock_x] [um $middle]]
} else {
    pass [format "clock pin at %.2f um on the south edge" [um $clock_x]]
}
if {$wrong == 0} { pass "$checked signal pins on their interface's edge" }

# LAYERS
set top_layer $::env(FLOW_TOP_LAYER)
set supply_pin_layer $::env(FLOW_SUPPLY_PIN_LAYER)
