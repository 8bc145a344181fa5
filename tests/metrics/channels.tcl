source [file join [file dirname [info script]] read_layout.tcl]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(METRIC_PARTITION)} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
held [expr {[llength $partitions] == $::env(METRIC_PARTITIONS)}] \
    "[llength $partitions] instances of $::env(METRIC_PARTITION), $::env(METRIC_PARTITIONS) expected"

# The partitions stack north to south, so each channel lies between one partition's top edge and the
# bottom edge of the next one up, over the width that both span.
set widest 0.0
set partitions [lsort -integer -index 2 $partitions]
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    lassign $lower lower_name lower_x0 lower_y0 lower_x1 lower_y1
    lassign $upper upper_name upper_x0 upper_y0 upper_x1 upper_y1
    set width [um [expr {$upper_y0 - $lower_y1}]]
    set overlap [um [expr {min($lower_x1, $upper_x1) - max($lower_x0, $upper_x0)}]]
    set widest [expr {max($widest, $width)}]
    held [expr {$overlap > 0 && $width >= 0 && $width <= $::env(METRIC_CHANNEL_LIMIT)}] \
        [format "channel %s to %s: %.2f um wide, %.2f um long, limit %s um" \
            $lower_name $upper_name $width $overlap $::env(METRIC_CHANNEL_LIMIT)]
}
figure channel_max_um [format %.2f $widest]
verdict "channels"
