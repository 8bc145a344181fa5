# PINS BY INTERFACE
# Samples, reset and test enter on the west edge, symbols, the enable and the configuration bus leave on
# the east edge (FLOW_PIN_SIDES), and the clock enters at the middle of the south edge, where the top's
# clock branch runs along the channel.
set block [ord::get_db_block]
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return $names
}

set regions {west left east right south bottom north top}
foreach {side patterns} $::env(FLOW_PIN_SIDES) {
    set_io_pin_constraint -region [dict get $regions $side]:* -pin_names [ports_matching $patterns]
}

set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set_io_pin_constraint -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}] \
    -pin_names [ports_matching $::env(FLOW_CLOCK_PORT)]
