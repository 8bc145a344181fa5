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

# CLOCK TREE
# The trees below the taps take the partition's LVT buffers, so that the top's registers and the
# partitions' registers keep their places against each other from SS to FF.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# HOLD AT THE CREDIT INPUTS AFTER ROUTING
# The credit inputs' window is about 21 ps wide (setup at SS plus hold at FF), and the delay cells take it
# at different rates: a pair of RVT BUFx2 left +25.0 / -4.0 ps, of SLVT HB2 +17.0 / +3.7 ps (trial TC1). Each
# register gets the mix of these cells that reaches the hold target with the most setup.
export FLOW_PORT_HOLD_CELL = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL \
                             HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL

# SETUP ON THE ROUTED LAYOUT
# After the credit inputs' delay cells, the top's own endpoints under 3 ps take the fast threshold or a
# stronger cell where the row has room (flow/common/route_close.tcl): TC3 left u_merge2.fill_q[8] at
# -0.01 ps. The credit registers keep the window that their delay cells set.
export POST_DETAIL_ROUTE_TCL = flow/str_top_d0/route_close.tcl
export FLOW_ROUTE_INPUTS = flow/str_top_d0/route_close.tcl flow/str_top/route_hold.tcl flow/common/route_close.tcl
export FLOW_ROUTE_SETUP_MARGIN = 3
export FLOW_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FLOW_ROUTE_VT_CAP = 24
export FLOW_ROUTE_SKIP = u_link.credit_q*

# HOLD AT THE TOP'S CHAIN ENDS IN FLAT TIMING
# The balancing delay chains, lightly loaded, speed up more from SS to FF than the loaded tree buffers, so
# the chain-end registers on the merge buffers' taps are clocked at FF 53 ps ahead of the partition register
# that flat timing counts from (218.9 against 272.2 ps, derated both ways), and two scan outputs missed hold
# in shift by up to 2.6 ps (FT3). The ends have a whole shift period for
# setup, so each takes a buffer at its pin, as B0's ECO gave them.
export FLOW_PORT_DELAY_OUTPUTS = scan_out[64] scan_out[65] scan_out[66] scan_out[67] scan_out[68] scan_out[69] \
                                 scan_out[70] scan_out[71]
export FLOW_PORT_DELAY_CELL = BUFx2_ASAP7_75t_R
