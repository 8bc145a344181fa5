foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_def $::env(SCAN_DEF)

# Taps, fill and decaps have no function and no model.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
