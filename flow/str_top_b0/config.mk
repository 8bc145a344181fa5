# REVISION B0 PARTITION
# The top of B0 takes the B0 partition's views and layout.
export CARRIER_VIEWS = $(FLOW_BUILD)/str_carrier_b0/views
export CARRIER_LEF = $(abspath $(CARRIER_VIEWS)/str_carrier_b0.lef)
export CARRIER_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_b0_slow.lib)
export CARRIER_FAST_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_b0_fast.lib)
export CARRIER_TYPICAL_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_b0_typical.lib)
export CARRIER_GDS = $(abspath $(FLOW_BUILD)/str_carrier_b0/results/6_final.gds)

include flow/str_top/config.mk

# REVISION B0
# A timing ECO on the routed A0 top, timed with B0's hold uncertainty and data-net transition limit.
export SDC_FILE = constraints/str_top_func_b0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_top_func_b0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_top_func.sdc constraints/str_top_shift.sdc constraints/str_top_func_b0.sdc \
                        constraints/str_top_shift_b0.sdc /opt/signoff/sdc.tcl

# ECO
export FLOW_ECO_SOURCE = $(FLOW_BUILD)/str_top/results/6_final.odb
export FLOW_ECO_SDC = $(SDC_FILE)
export FLOW_ECO_CONTROL_PORTS = rst_n reg_rst_n scan_en test_mode scan_in*
export FLOW_ECO_HOLD_MARGIN = 3
export FLOW_ECO_SETUP_MARGIN = 3

# Hold is mended endpoint by endpoint on the extracted layout (flow/common/eco.tcl)
export FLOW_ECO_HOLD_TARGETED = 1

# The constraints are read after the extraction, so that the port budgets count from sign-off's reference
# register (flow/common/eco.tcl)
export FLOW_ECO_LATE_CONSTRAINTS = 1

# The decoder credit inputs: with the constraints read after the extraction, the ECO's own timing reads
# their hold within about 2 ps of sign-off's on the top of runs/reset_crossing.rst (it read 13 to 15 ps
# less before), so the target is 5 ps.
export FLOW_ECO_PORT_HOLD_PORTS = dec_credit*
export FLOW_ECO_PORT_HOLD_TARGET = 5

# The decoder link outputs read about 21 ps more hold in the ECO's own timing than in flat timing
# (flow/common/eco.tcl), where B0's 10 ps of hold uncertainty left four of them under 0 ps at FF on a top
# of runs/reset_crossing.rst. Their port buffers take a slower master where they are under 25 ps here.
export FLOW_ECO_OUTPUT_HOLD_PORTS = dec_valid dec_carrier* dec_data*
export FLOW_ECO_OUTPUT_HOLD_TARGET = 25

# The top's own scan chain ends take a hold buffer for flat timing in shift mode (flow/common/eco.tcl)
export FLOW_ECO_OUTPUT_DELAY_PORTS = scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68] \
                                     scan_out[69] scan_out[70] scan_out[71]
