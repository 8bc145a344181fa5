source flow/common/cts_detach.tcl

# CLOCK TRUNKS
# clk enters at the middle of the south edge. The partitions' trunk runs from there to the column of their
# clock pins, which sit at the middle of their south edges, and north up that column with a buffer in every
# channel, its wires passing over the partitions on the top's own layer. Each channel's buffer drives its
# partition's clock pin through a buffer of its own. The top's registers have two trunks from the same
# root: one east along the south channel and north through the east strip, one west and north through the
# west strip, with taps at nodes level with the channels. The tree builder grows only the trees below the
# taps and behind the clock gates. Each tap is then delayed to meet the partitions' insertion delay
# (clock_balance.tcl), at the register trunks' common root for what every tap lacks. No wire between two
# trunk buffers is longer than FLOW_CLOCK_SEGMENT.
#
# The partitions' trunk takes the shortest way because every port budget counts from the registers' mean
# clock arrival, and the derates, which no common path takes back between a port and its register, grow
# with that arrival. Run up the east strip and back west along the channels, it put the registers at
# 565 ps and closed the decoder credit inputs' window between setup and hold.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet $::env(FLOW_CLOCK_PORT)]
set ::flow_clock_cells {}

proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# One buffer of the trunk, placed at x y (um), driven by in_net; returns its output net.
proc trunk_buffer {name cell x y in_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { utl::error FLW 40 "no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block ${name}_net]
    $out_net setSigType CLOCK
    [$inst findITerm A] connect $in_net
    [$inst findITerm Y] connect $out_net
    lappend ::flow_clock_cells $name
    return $out_net
}

# A straight run of trunk buffers from x0 y0 to x1 y1 (um), the last one at x1 y1 and named name; returns
# the last buffer's output net.
proc trunk_run {name cell x0 y0 x1 y1 in_net} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $::env(FLOW_CLOCK_SEGMENT) - 1e-6)))}]
    set net $in_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [expr {$index == $count ? $name : "${name}_$index"}]
        set net [trunk_buffer $buffer $cell [expr {$x0 + ($x1 - $x0) * $index / double($count)}] \
            [expr {$y0 + ($y1 - $y0) * $index / double($count)}] $net]
    }
    return $net
}

# PARTITIONS AND CHANNELS
set partitions [dict create]
set stack_lx Inf
set stack_ux -Inf
foreach inst [$block getInsts] {
    if {![regexp {u_carrier(\d+)$} [$inst getName] -> carrier]} continue
    set box [$inst getBBox]
    dict set partitions $carrier $inst
    set stack_lx [expr {min($stack_lx, [um [$box xMin]])}]
    set stack_ux [expr {max($stack_ux, [um [$box xMax]])}]
}
set core [$block getCoreArea]
set order [lsort -integer -decreasing [dict keys $partitions]]
set below [um [$core yMin]]
set channel_y [dict create]
foreach carrier $order {
    set box [[dict get $partitions $carrier] getBBox]
    dict set channel_y $carrier [expr {($below + [um [$box yMin]]) / 2}]
    set below [um [$box yMax]]
}
set east_x [expr {$stack_ux + $::env(FLOW_CLOCK_STRIP_INSET)}]
set west_x [expr {[um [$core xMin]] + $::env(FLOW_CLOCK_STRIP_INSET)}]

# TRUNKS
set trunk_cell $::env(FLOW_CLOCK_TRUNK_CELL)
set port_box [[lindex [[$block findBTerm $::env(FLOW_CLOCK_PORT)] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set south_y [dict get $channel_y [lindex $order 0]]
set root_net [trunk_buffer clk_root $trunk_cell $port_x $south_y $clock_net]
set register_net [trunk_buffer clk_register_root $trunk_cell $port_x $south_y $root_net]
set ::flow_clock_register_start clk_register_root

set pin_x [dict create]
foreach carrier $order {
    set pin [[dict get $partitions $carrier] findITerm $::env(FLOW_CLOCK_PORT)]
    dict set pin_x $carrier [um [lindex [$pin getAvgXY] 1]]
}

set ::flow_clock_branch_heads [dict create]
set east_net [dict create]
set west_net [dict create]
set nets [list $root_net $register_net $register_net]
set from [list $port_x $port_x $port_x]
set previous_y $south_y
foreach carrier $order {
    set y [dict get $channel_y $carrier]
    set x_list [list [dict get $pin_x $carrier] $east_x $west_x]
    set new_nets {}
    # The first run goes along the south channel, the later ones north up their column or strip.
    foreach trunk {spine register_east register_west} net $nets x $x_list x0 $from {
        lappend new_nets [trunk_run clk_${trunk}_$carrier $trunk_cell $x0 $previous_y $x $y $net]
    }
    set nets $new_nets
    set from $x_list
    set previous_y $y
    lassign $nets spine east west
    dict set east_net $carrier $east
    dict set west_net $carrier $west

    set pin [[dict get $partitions $carrier] findITerm $::env(FLOW_CLOCK_PORT)]
    set net [trunk_buffer clk_pin_$carrier $trunk_cell [expr {[dict get $pin_x $carrier] + 2}] $y $spine]
    dict set ::flow_clock_branch_heads $carrier clk_pin_$carrier
    $pin disconnect
    $pin connect $net
}

# TAPS
# Every other sink of clk goes to a tap by its place: east or west of the partitions' centre line, in the
# band of the partition whose channel lies at or below it. Each clock gate gets a tap of its own, because the
# registers behind it come a gate and a tree later than the free-running ones, and its tree's depth follows
# its own count of registers.
proc band_of {y} {
    upvar channel_y channel_y order order
    set band [lindex $order 0]
    foreach carrier $order {
        if {$y >= [dict get $channel_y $carrier]} { set band $carrier }
    }
    return $band
}

set centre_x [expr {($stack_lx + $stack_ux) / 2}]
set taps [dict create]
set gates 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $::flow_clock_cells [$inst getName]] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    set side [expr {[um $x] < $centre_x ? "west" : "east"}]
    set kind free
    if {[string match $::env(FLOW_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        set kind gate[incr gates]
    }
    dict lappend taps "$side $kind [band_of [um $y]]" $iterm
}

# SRAM TAPS
# The merge buffers' clock pins, detached by the common hook, hang on taps of their own in their band, so
# that they can be clocked ahead of the registers that write them: the macros want 50 ps of hold on every
# input at every corner. They are taken off the common hook's list, which would hang them on a leaf.
foreach entry $::flow_sram_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    dict lappend taps "east sram [band_of [um $y]]" $iterm
}
set ::flow_sram_clock_pins {}

set tap_cell $::env(FLOW_CLOCK_TAP_CELL)
set ::flow_clock_taps {}
set tree_nets {}
foreach key [lsort [dict keys $taps]] {
    lassign $key side kind carrier
    set x [expr {$side eq "east" ? $east_x : $west_x}]
    set from [dict get [expr {$side eq "east" ? $east_net : $west_net}] $carrier]
    set name clk_tap_${side}_${kind}_$carrier
    set net [trunk_buffer $name $tap_cell $x [dict get $channel_y $carrier] $from]
    foreach iterm [dict get $taps $key] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        set inst [$iterm getInst]
        if {[string match gate* $kind]} { lappend tree_nets [[[$inst findITerm GCLK] getNet] getName] }
    }
    lappend ::flow_clock_taps $name
    lappend tree_nets [$net getName]
    utl::info FLW 41 [format "%s: %d sinks" $name [llength [dict get $taps $key]]]
}
if {[llength [$clock_net getITerms]] != 1} { utl::error FLW 42 "clk still drives more than the trunk's root" }

# The gates of the other clocks get their trees too.
foreach iterm [[$block findNet $::env(FLOW_REGISTER_CLOCK_PORT)] getITerms] {
    set inst [$iterm getInst]
    if {[string match $::env(FLOW_CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend tree_nets $::env(FLOW_REGISTER_CLOCK_PORT)

foreach name $::flow_clock_cells { set_dont_touch [get_cells $name] }
set ::env(CTS_ARGS) [list -clk_nets $tree_nets]
if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
    lappend ::env(CTS_ARGS) -buf_list $::env(CTS_BUF_LIST)
}
utl::info FLW 43 "[llength $::flow_clock_cells] trunk cells, [llength $tree_nets] nets for the tree builder"
