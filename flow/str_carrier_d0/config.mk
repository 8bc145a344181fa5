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
