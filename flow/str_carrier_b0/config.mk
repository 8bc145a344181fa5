include flow/str_carrier/config.mk

# REVISION B0
# A timing ECO on the routed A0 partition, timed with B0's hold uncertainty and data-net transition limit.
export SDC_FILE = constraints/str_carrier_func_b0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_carrier_func_b0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_carrier.sdc constraints/str_carrier_func.sdc constraints/str_carrier_shift.sdc \
                        constraints/str_carrier_func_b0.sdc constraints/str_carrier_shift_b0.sdc /opt/signoff/sdc.tcl

# ECO
export FLOW_ECO_SOURCE = $(FLOW_BUILD)/str_carrier/results/6_final.odb
export FLOW_ECO_SDC = $(SDC_FILE)
export FLOW_ECO_CONTROL_PORTS = rst_n scan_en test_mode scan_in*
export FLOW_ECO_HOLD_MARGIN = 2
export FLOW_ECO_SETUP_MARGIN = 3
