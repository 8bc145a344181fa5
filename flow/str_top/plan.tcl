# STRIPS AND CHANNELS
set west_strip 10.0          ;# sample pipelines, scan and reset wiring
set east_strip 49.0          ;# merge logic, merge buffer macros, link registers
set channel 12.0             ;# between partitions, at most
set south_channel 10.0       ;# clock, register port and test wiring
set die_margin 2.0
set macro_inset 8.0          ;# macro column to the east core edge, for the link registers
set carriers 4

# PLACEMENT GRID
# Partitions and macros stand on a grid that is a whole number of sites and M5 tracks across and of rows
# and M4 tracks up, so that their pins meet the top's routing tracks.
set row_height 0.270
set site_width 0.054
set macro_grid_x 0.432
set macro_grid_y 2.160

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# PARTITION STACK
# carrier_width and carrier_height (um) come from the partition's abstract, and every figure below
# follows from them and the strips above.
set core_lx [snap_up $die_margin $site_width]
set core_ly [snap_up $die_margin $macro_grid_y]
set carrier_pitch [snap_down [expr {$carrier_height + $channel}] $macro_grid_y]
set stack_west [expr {[snap_up [expr {$core_lx + $west_strip}] $macro_grid_x] - $core_lx}]
set stack_south [expr {[snap_up [expr {$core_ly + $south_channel}] $macro_grid_y] - $core_ly}]

# OUTLINE
set core_width [snap_up [expr {$stack_west + $carrier_width + $east_strip}] $site_width]
set core_height [snap_up [expr {$stack_south + ($carriers - 1) * $carrier_pitch + $carrier_height}] $row_height]
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_ux + $core_lx}]
set die_height [expr {$core_uy + $core_ly}]

# Carrier 0 is the northernmost, so the samples and symbols of carrier c sit at the c-th band from the top.
proc carrier_origin {carrier} {
    global core_lx core_ly stack_west stack_south carrier_pitch carriers
    list [expr {$core_lx + $stack_west}] \
        [expr {$core_ly + $stack_south + ($carriers - 1 - $carrier) * $carrier_pitch}]
}
