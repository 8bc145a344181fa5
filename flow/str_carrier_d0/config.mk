# REVISION D0
# The 1.5 GHz grade: a layout of its own from D0's copy of the sources (eco/d0.mk), with A0's flow settings
# unless set again below.
DESIGN_JSON = $(FLOW_BUILD)/d0/str_carrier_d0.json
FLOW_OUTLINE_FILE = flow/str_carrier_d0/outline.mk
include flow/str_carrier/config.mk

export SDC_FILE = constraints/str_carrier_func_d0.sdc
export FLOW_SIGNOFF_SDC = constraints/str_carrier_func_d0.sdc
export FLOW_SDC_PATH = $(SDC_FILE)
export FLOW_SDC_FILES = constraints/str_carrier.sdc constraints/str_carrier_func_d0.sdc constraints/str_carrier_shift.sdc \
                        constraints/str_carrier_shift_b0.sdc constraints/str_carrier_shift_d0.sdc /opt/signoff/sdc.tcl

# CLOCK TREE
# The tree builder took RVT buffers when left to choose. LVT buffers, the threshold of the flops and clock
# gates, shorten the insertion delay and with it the derated clock path that launch and capture don't share.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                      BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# TIMING REPAIR
# Repair after the tree keeps 15 ps of setup on the placement estimate (cts_repair.tcl).
export POST_CTS_TCL = flow/str_carrier_d0/cts_repair.tcl
export FLOW_CTS_SETUP_MARGIN = 15
export FLOW_CTS_INPUTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/common/cts_repair.tcl flow/common/cts_attach.tcl \
                         flow/common/vt_swap.tcl flow/common/vt_recover.tcl

# SETUP ON THE ROUTED LAYOUT
# Endpoints still under 3 ps on the routed extraction take the fast threshold or a stronger cell where the
# row has room, up to 24% SLVT cells, with hold kept at its repair margin (route_close.tcl). Their launch
# and capture flops may take the SLVT twin too, which repair never uses: on sign-off's extraction of trial
# DC1, 16 such flops took the last endpoints from -0.46 to +3.2 ps.
export POST_DETAIL_ROUTE_TCL = flow/common/route_close.tcl
export FLOW_ROUTE_FLOP_TWIN = 1
export FLOW_ROUTE_SETUP_MARGIN = 3
export FLOW_ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export FLOW_ROUTE_VT_CAP = 24

