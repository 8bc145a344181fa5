source [file join [file dirname [info script]] bumps.tcl]

# BUMP FEED POINTS
# Each pad feeds the M9 straps of its net that pass under it, at the pad's centre line. The list is written
# in the form of the sign-off configuration's power.sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set sites [bump_sites [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
set half_pad [expr {$pad_size / 2}]

set lines {}
dict for {net pads} $sites {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    set points {}
    foreach pad $pads {
        lassign $pad x y
        set fed 0
        foreach strap $straps {
            lassign $strap lx ly ux uy
            set centre [expr {($lx + $ux) / 2}]
            if {$centre < $x - $half_pad || $centre > $x + $half_pad || $y < $ly || $y > $uy} continue
            lappend points [format {["M9", %.3f, %.3f]} $centre $y]
            incr fed
        }
        if {!$fed} { utl::error FLW 20 "the $net pad at $x $y crosses no M9 strap" }
    }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "]\n\]"
    utl::info FLW 21 "$net: [llength $pads] pads, [llength $points] feed points"
}

# The sign-off configuration includes the committed copy beside this script, or the level's own
# (FLOW_POWER_SOURCES), which must follow the outline: a copy that differs is reported here, and the new
# list is in the results folder.
set text "# Written by flow/str_top/power_sources.tcl from the floorplan.\n\[power\]\n[join $lines \n]\n"
set path [file join $::env(RESULTS_DIR) power_sources.toml]
set out [open $path w]
puts -nonewline $out $text
close $out
utl::info FLW 22 "feed points written to $path"

set committed [file join [file dirname [info script]] power_sources.toml]
if {[info exists ::env(FLOW_POWER_SOURCES)]} { set committed $::env(FLOW_POWER_SOURCES) }
set old ""
if {[file exists $committed]} {
    set in [open $committed]
    set old [read $in]
    close $in
}
if {$old ne $text} {
    utl::warn FLW 23 "$committed differs from the feed points of this floorplan; copy $path there"
}
