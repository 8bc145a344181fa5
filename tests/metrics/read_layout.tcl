foreach lef $::env(METRIC_LEFS) { read_lef $lef }
read_def $::env(METRIC_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set misses 0

proc um {value} { expr {double($value) / $::dbu} }
proc area_of {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Cells with a function: neither macros nor taps, fill or decaps.
proc is_cell {master} { expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} }

proc figure {name value} { puts "FIGURE $name $value" }
proc held {ok text} {
    if {$ok} {
        puts "ok:   $text"
    } else {
        puts "MISS: $text"
        incr ::misses
    }
}
proc verdict {name} {
    if {$::misses > 0} {
        puts "[string toupper $name] FAILED"
        exit 1
    }
    puts "[string toupper $name] PASSED"
}
