# REVISION C0
# The sources are the patched copy that eco/c0.mk writes.
DESIGN_JSON = $(FLOW_BUILD)/c0/str_carrier_c0.json
include flow/str_carrier_b0/config.mk

export SDC_FILE = constraints/str_carrier_func_c0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_carrier_func_c0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_carrier.sdc constraints/str_carrier_func.sdc constraints/str_carrier_shift.sdc \
                        constraints/str_carrier_func_b0.sdc constraints/str_carrier_shift_b0.sdc \
                        constraints/str_carrier_func_c0.sdc constraints/str_carrier_shift_c0.sdc /opt/signoff/sdc.tcl

# ECO
# The functional ECO of the tap centroid, on B0's routed partition.
export FLOW_ECO_SOURCE = $(FLOW_BUILD)/str_carrier_b0/results/6_final.odb
export FLOW_ECO_BASE_NETLIST = $(FLOW_BUILD)/str_carrier_b0/results/6_final.v
export FLOW_ECO_SCRIPT = flow/common/eco_function.tcl
export FLOW_ECO_SDC = $(SDC_FILE)
export FLOW_ECO_PREFIX = eco_c0
export FLOW_ECO_PATCH = eco/c0.patch
