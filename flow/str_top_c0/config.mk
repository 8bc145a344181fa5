# REVISION C0 PARTITION
# The top of C0 is B0's routed top with the C0 partition's views and layout.
export CARRIER_VIEWS = $(FLOW_BUILD)/str_carrier_c0/views
export CARRIER_LEF = $(abspath $(CARRIER_VIEWS)/str_carrier_c0.lef)
export CARRIER_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_c0_slow.lib)
export CARRIER_FAST_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_c0_fast.lib)
export CARRIER_TYPICAL_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_c0_typical.lib)
export CARRIER_GDS = $(abspath $(FLOW_BUILD)/str_carrier_c0/results/6_final.gds)

include flow/str_top/config.mk

# REVISION C0
# The top's RTL and constraints are B0's.
export SDC_FILE = constraints/str_top_func_c0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_top_func_c0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_top_func.sdc constraints/str_top_shift.sdc constraints/str_top_func_b0.sdc \
                        constraints/str_top_shift_b0.sdc constraints/str_top_func_c0.sdc constraints/str_top_shift_c0.sdc \
                        /opt/signoff/sdc.tcl

# ECO
# The routed B0 top is timed with the C0 partition's views, and taken on unchanged where they meet its
# constraints. A miss stops the stage, since the top then needs an ECO of its own.
export FLOW_ECO_SOURCE = $(FLOW_BUILD)/str_top_b0/results/6_final.odb
export FLOW_ECO_SDC = $(SDC_FILE)
export FLOW_ECO_SCRIPT = flow/common/eco_check.tcl
export FLOW_ECO_PARTITION_LEF = $(CARRIER_LEF)
