# TAPS
# Rows are cut round the macros by the keep-out, and every row piece starts and ends on a tap, so short
# pieces beside the macros are tapped too.
tapcell -distance $::env(FLOW_TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
