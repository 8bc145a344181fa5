# CLOCKS
# Revision D0 runs the core clock at 666 ps.
set clk_period 666
set reg_clk_period 10000
set shift_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
# The grade keeps B0's hold uncertainty of 10 ps on both clocks.
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Scan enable and test mode are held low in the functional mode. The layout flow reads this file with
# FLOW_TEST_PORTS=free, so that the shift paths are timed at this period and get their hold repair. The
# controls themselves change only between test phases, so there they keep a bound of one shift period.
if {![info exists ::env(FLOW_TEST_PORTS)] || $::env(FLOW_TEST_PORTS) ne "free"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_max_delay -ignore_clock_latency -from [get_ports {scan_en test_mode}] $shift_period
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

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

# PORT MARGIN OF THE LAYOUT FLOW
# The budgets count from the mean clock arrival of both levels' registers. Flat timing takes that mean
# from a partition register, which shares only the clock root with the link and sample registers, so a
# port path earns up to 35 ps less pessimism removal there than against a top register. The layout flow
# keeps that much more setup at these ports.
set port_margin 0
if {[info exists ::env(FLOW_TEST_PORTS)] && $::env(FLOW_TEST_PORTS) eq "free"} {
    set port_margin 35
}

# CHANNELIZER SAMPLES
# The grade keeps the base's 40% of the cycle outside the block (284 of 709 ps).
set_input_delay {*}$core_clock -max [expr {267 + $port_margin}] [get_ports {chn_valid[*] chn_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {chn_valid[*] chn_data[*]}]

# DECODER LINK
# The grade keeps the base's 65% of the cycle outside the block each way (461 of 709 ps).
set_input_delay {*}$core_clock -max [expr {433 + $port_margin}] [get_ports {dec_credit[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {dec_credit[*]}]
set_output_delay {*}$core_clock -max [expr {433 + $port_margin}] [get_ports {dec_valid dec_carrier[*] dec_data[*] dec_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {dec_valid dec_carrier[*] dec_data[*] dec_ready}]

# REGISTER PORT
set_input_delay {*}$register_clock -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_clock -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# Scan enable is low in this mode, so the scan inputs reach no register and the scan outputs are not
# observed. Their paths keep only a bound of one shift period and no hold check; the carriers' chains
# cross the whole die between their partitions and the south edge.
set_input_delay {*}$core_clock 10 [get_ports {scan_en test_mode}]
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $shift_period
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $shift_period
set_false_path -hold -to [get_ports {scan_out[*]}]
# The layout flow repairs here the hold that the shift mode checks on the scan inputs, from each chain's
# clock with no delay: the top's own chains start at a flop near their pins.
if {[info exists ::env(FLOW_TEST_PORTS)] && $::env(FLOW_TEST_PORTS) eq "free"} {
    set register_chain 71
    for {set chain 0} {$chain < $register_chain} {incr chain} {
        set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}$register_clock -min 0 [get_ports "scan_in\[$register_chain\]"]
} else {
    set_false_path -hold -from [get_ports {scan_in[*]}]
}

# RESETS
# Both resets assert asynchronously into their synchronizers and are released through them, so they carry
# no hold check. The bound of one core clock period keeps the assertion within a cycle of every
# synchronizer, the core clock being the faster domain that either reset enters.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $clk_period
# The shift mode times both resets as data of their clocks, since the synchronizer bypass takes them to every
# flop. The layout flow, which reads this file with the test controls free, repairs their removal here.
if {[info exists ::env(FLOW_TEST_PORTS)] && $::env(FLOW_TEST_PORTS) eq "free"} {
    set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
    set_input_delay {*}$register_clock -min 0 [get_ports reg_rst_n]
} else {
    set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# CLOCK CROSSINGS
# The register port crosses between the two asynchronous clocks only through synchronizers, with address,
# write data and read data held stable by the four-phase handshake. One core clock period bounds the
# skew between a held word and its synchronized request.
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
# B0's 100 ps on data nets, set on the design, which holds the clock trees to 100 ps as well.
set_max_transition 100 [current_design]
