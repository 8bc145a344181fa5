# CLOCK
# Revision D0 runs the core clock at 666 ps.
set clk_period 666

# TEST CONTROLS
# Scan enable and test mode are held low in the functional mode. The layout flow reads this file with
# FLOW_TEST_PORTS=free, so that the shift paths are timed at this period and get their hold repair.
if {![info exists ::env(FLOW_TEST_PORTS)] || $::env(FLOW_TEST_PORTS) ne "free"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/str_carrier.sdc

# CLOCK UNCERTAINTY
# The grade keeps B0's hold uncertainty of 10 ps. Setup stays at 21 ps.
set_clock_uncertainty -hold 10 [get_clocks clk]

# SCAN PORTS
# The chains carry data only in shift and have no functional budget. A nominal 10 ps each way keeps their
# paths timed within the period here.
set_input_delay {*}$core_clock -max 10 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# DESIGN RULES
# B0's 100 ps on data nets, set on the design, which holds the clock tree to 100 ps as well.
set_max_transition 100 [current_design]
