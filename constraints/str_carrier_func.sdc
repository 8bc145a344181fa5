# CLOCK
set clk_period 709

# TEST CONTROLS
# Scan enable and test mode are held low in the functional mode. The layout flow reads this file with
# FLOW_TEST_PORTS=free, so that the shift paths are timed at this period and get their hold repair.
if {![info exists ::env(FLOW_TEST_PORTS)] || $::env(FLOW_TEST_PORTS) ne "free"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/str_carrier.sdc

# SCAN PORTS
# The chains carry data only in shift and have no functional budget. A nominal 10 ps each way keeps their
# paths timed within the period here.
set_input_delay {*}$core_clock -max 10 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 10 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
