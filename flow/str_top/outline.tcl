# Usage: tclsh outline.tcl die|core CARRIER.lef
lassign $argv area lef

set text [read [open $lef]]
if {![regexp {MACRO\s+str_carrier\M.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> carrier_width carrier_height]} {
    puts stderr "outline: no size of str_carrier in $lef"
    exit 1
}
source [file join [file dirname [info script]] plan.tcl]

switch $area {
    die  { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
    core { puts [format "%.3f %.3f %.3f %.3f" $core_lx $core_ly $core_ux $core_uy] }
    default { puts stderr "outline: die or core, not $area"; exit 1 }
}
