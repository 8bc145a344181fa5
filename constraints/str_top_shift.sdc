# CLOCKS
set clk_period 10000
set reg_clk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Scan shift runs with scan enable and test mode high, which selects the scan inputs of every flop and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DRIVERS AND LOADS
# Abstract views are written with SDC_VIEWS=1, because a driving cell on the clock port would otherwise be
# counted into every arc of the view.
if {![info exists ::env(SDC_VIEWS)] || $::env(SDC_VIEWS) ne "1"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# CORE CLOCK PORTS
set register_chain 71
set core_inputs [get_ports {chn_valid[*] chn_data[*] dec_credit[*] rst_n scan_en test_mode}]
set core_outputs [get_ports {dec_valid dec_carrier[*] dec_data[*] dec_ready}]
for {set chain 0} {$chain < $register_chain} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 5000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# REGISTER CLOCK PORTS
set register_inputs [get_ports "reg_req reg_we reg_addr\[*\] reg_wdata\[*\] reg_rst_n scan_in\[$register_chain\]"]
set register_outputs [get_ports "reg_ack reg_rdata\[*\] scan_out\[$register_chain\]"]
set_input_delay {*}$register_clock -max 5000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# CLOCK CROSSINGS
# The register port crosses between the two asynchronous clocks only through synchronizers, with address,
# write data and read data held stable by the four-phase handshake. In shift the register reset also
# reaches the core side, and the core reset the register side, through the synchronizer bypass. One core
# clock period bounds the skew between a held word and its synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] $clk_period
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The merge buffer macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DESIGN RULES
set_max_transition 150 [current_design]
