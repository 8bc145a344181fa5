# CLOCK
set clk_period 10000

# TEST CONTROLS
# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/str_carrier.sdc

# SCAN PORTS
# The top gives its scan pins 5 ns each way, and its wiring from the south edge to the partition's west
# edge takes up to 0.5 ns more.
set_input_delay {*}$core_clock -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 5500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
