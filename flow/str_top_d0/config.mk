# REVISION D0
# The 1.5 GHz grade: the top's own layout from D0's copy of the sources (eco/d0.mk), with D0's partition
# placed four times, and A0's flow settings unless set again below.
DESIGN_JSON = $(FLOW_BUILD)/d0/str_top_d0.json
D0_TOP_SOURCES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 flow/common/design_files.py $(DESIGN_JSON) files))
export VERILOG_FILES = $(strip $(foreach file,$(D0_TOP_SOURCES),$(if $(findstring /rtl/carrier/,$(file))$(findstring /rtl/models/,$(file)),,$(file))))

# PARTITION ABSTRACT
export CARRIER_VIEWS = $(FLOW_BUILD)/str_carrier_d0/views
export CARRIER_LEF = $(abspath $(CARRIER_VIEWS)/str_carrier_d0.lef)
export CARRIER_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_d0_slow.lib)
export CARRIER_FAST_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_d0_fast.lib)
export CARRIER_TYPICAL_LIB = $(abspath $(CARRIER_VIEWS)/str_carrier_d0_typical.lib)
export CARRIER_GDS = $(abspath $(FLOW_BUILD)/str_carrier_d0/results/6_final.gds)

include flow/str_top/config.mk

export SDC_FILE = constraints/str_top_func_d0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_top_func_d0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_top_func_d0.sdc constraints/str_top_shift.sdc constraints/str_top_shift_b0.sdc \
                        constraints/str_top_shift_d0.sdc /opt/signoff/sdc.tcl

# POWER
# The bump feed points of D0's outline, which sign-off reads from the committed copy.
export FLOW_POWER_SOURCES = flow/str_top_d0/power_sources.toml
