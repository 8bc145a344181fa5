# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# DRIVERS AND LOADS
# Abstract views are written with SDC_VIEWS=1, because a driving cell on the clock port would otherwise be
# counted into every arc of the view.
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# SAMPLES
# Launched by the sample pipeline register in the top's west strip, about 10 um from the west pins:
# clock-to-output and the strip's driver come to about 90 ps at the slow corner, and 150 ps leaves room.
set_input_delay {*}$core_clock -max 150 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {smp_valid smp_data[*]}]

# RESET
# The last stage of the top's reset tree stands in the west strip beside the partition, as for the samples.
set_input_delay {*}$core_clock -max 150 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]

# SYMBOLS
# Captured by the merge registers in the top's east strip, level with the partition: about 40 um of wire
# and the register's setup, with room for the top's placement.
set_output_delay {*}$core_clock -max 150 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {sym_valid sym_data[*]}]

# CONFIGURATION BUS AND ENABLE
# The register port sits at the south end of the top's east strip, up to about 350 um of repeated wire from
# the northern partition, which takes about 200 ps at the slow corner beside the register's own delay.
set_input_delay {*}$core_clock -max 300 [get_ports {enable cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {enable cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$core_clock -max 300 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# TEST CONTROLS
# Both come straight from the top's test pins and are static in either mode. Where the mode does not hold
# them, a nominal 10 ps leaves nearly the whole period to the enable's buffer tree.
set_input_delay {*}$core_clock 10 [get_ports {scan_en test_mode}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The input buffer macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# DESIGN RULES
set_max_transition 150 [current_design]
