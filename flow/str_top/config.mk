export DESIGN_NAME = str_top
export DESIGN_NICKNAME = str_top
export PLATFORM = asap7

# SOURCES
# The partitions are hardened, so their RTL stays out of the top's synthesis and the abstract stands in.
# They are read once, since the flow expands its variables for every command.
export DESIGN_JSON ?= design.json
TOP_SOURCES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 flow/common/design_files.py $(DESIGN_JSON) files),\
               $(wildcard rtl/common/*.sv rtl/top/*.sv))
TOP_INCLUDES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 flow/common/design_files.py $(DESIGN_JSON) inc))
export VERILOG_FILES ?= $(filter-out rtl/carrier/% rtl/models/%,$(TOP_SOURCES))
export VERILOG_INCLUDE_DIRS ?= $(TOP_INCLUDES)
export SDC_FILE = constraints/str_top_func.sdc
export FLOW_SIGNOFF_SDC = constraints/str_top_func.sdc
export FLOW_SDC_FILES = constraints/str_top_func.sdc constraints/str_top_shift.sdc /opt/signoff/sdc.tcl
export SYNTH_SDC_DIR = /opt/signoff

# PARTITION ABSTRACT
# The partition flow writes the LEF and a Liberty view for each corner; the slow one times the top here.
export CARRIER_VIEWS ?= build/str_carrier/views
export CARRIER_LEF ?= $(abspath $(CARRIER_VIEWS)/str_carrier.lef)
export CARRIER_LIB ?= $(abspath $(CARRIER_VIEWS)/str_carrier_slow.lib)
export CARRIER_FAST_LIB ?= $(abspath $(CARRIER_VIEWS)/str_carrier_fast.lib)
export CARRIER_TYPICAL_LIB ?= $(abspath $(CARRIER_VIEWS)/str_carrier_typical.lib)
export CARRIER_GDS ?= $(abspath build/str_carrier/results/6_final.gds)

# LIBRARIES
# Flops, clock gates and clock buffers are LVT, the first threshold named. RVT and SLVT serve logic, SLVT
# held to a minority by its leakage price.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES)
export ADDITIONAL_LEFS = $(CARRIER_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(CARRIER_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_LEAK_PRICE = 1.0
MERGE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export FLOW_SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CARRIER_LIB) $(MERGE_LIB)
export FLOW_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CARRIER_TYPICAL_LIB) $(MERGE_LIB)
export FLOW_FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CARRIER_FAST_LIB) $(MERGE_LIB)

# Setup is repaired at the slow corner and hold at the slow and the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(FLOW_FAST_LIB_FILES)

# The platform's list also bars the scan flops and clock gates, which the design needs, so the flow passes
# this list in its place. DFFHQx4 and DFFLQx4 have no scan twin, and flops of the other thresholds are
# barred so that repair keeps every flop LVT. Of the weak cells that the platform bars, the hold buffers
# (HB*) are let through: the port registers need about 40 ps of hold each, and an HB cell gives it in less
# area than a chain of plain buffers.
LVT_ONLY = DFF* SDF* ICG* DHL* DLL*
WEAK_CELLS = $(addsuffix *xp*_ASAP7*,A F HA I M N O X)
export FLOW_DONT_USE = *x1p*_ASAP7* $(WEAK_CELLS) DFFHQx4_* DFFLQx4_* \
                       $(foreach vt,R SL,$(addsuffix _ASAP7_75t_$(vt),$(LVT_ONLY)))

# SYNTHESIS
export SYNTH_EFFORT = medium
export SYNTH_KEEP_MODULES =
export SYNTH_RESET_INPUTS = rst_n reg_rst_n

# FLOORPLAN
# The outline, the partitions' places and the strips follow from the partition's size (plan.tcl).
export DIE_AREA := $(shell tclsh flow/str_top/outline.tcl die $(CARRIER_LEF))
export CORE_AREA := $(shell tclsh flow/str_top/outline.tcl core $(CARRIER_LEF))
export MACRO_PLACEMENT_TCL = flow/str_top/macro_placement.tcl
export POST_MACRO_PLACE_TCL = flow/str_top/keepouts.tcl
export FLOW_TAP_DISTANCE = 25
# The keep-out round the partitions and macros is held to 2 um. The macro placer's default of 10 um, which
# it sets even on fixed macros, blocks the whole west strip and most of each channel.
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = flow/str_top/taps.tcl
export PDN_TCL = flow/str_top/pdn.tcl
export POST_PDN_TCL = flow/str_top/strap_gaps.tcl

# Pins are placed after the first global placement. Their regions are set in the same step, because
# regions on one edge that are saved with the floorplan come back merged into one.
export PRE_IO_PLACEMENT_TCL = flow/str_top/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Signal routing reaches M7 over the partitions. M8 and M9 carry only the supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# Chains 64 to 70 take the top's clk flops and chain 71 its reg_clk flops. The partitions' chains pass
# through the top as wires. The top's flops lie in strips on both sides of the partitions, and before the
# pins are placed the sample pipelines have no place of their own, so the chains are stitched after the
# global placement with pins; stitched earlier, they pulled the pipelines across the die. The top's own
# stitch runs each chain north and back south, so that its ends meet the scan pins on the south edge.
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/str_top/scan_stitch.tcl
export FLOW_SCAN_PLAIN_FLOPS = DFF*
export FLOW_SCAN_TWIN = DFFHQN SDFH DFFLQN SDFL
export FLOW_SCAN_FALLING = SDFL*
export FLOW_SCAN_ENABLE = scan_en
export FLOW_SCAN_ENABLE_PIN = SE
export FLOW_SCAN_IN_PIN = SI
export FLOW_SCAN_OUT_PIN = QN
export FLOW_SCAN_IN_PORT = scan_in
export FLOW_SCAN_OUT_PORT = scan_out
export FLOW_SCAN_CHAINS = clk 64 70 reg_clk 71 71
export FLOW_SCAN_EXCLUDE =
export FLOW_SCAN_ENABLE_FANOUT = 64

# EVERY STAGE
export LAYER_PARASITICS_FILE = flow/common/stage_setup.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/str_top/final_report.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.08
export POST_DETAIL_PLACE_TCL = flow/str_top/place_repair.tcl

# CLOCK TREE
# The trunks and the taps are placed by hand (clock_trunk.tcl), and the tree builder grows the trees below
# the taps. The taps are then delayed to the partitions' insertion delay (clock_balance.tcl), and the
# constraints are read again on the built tree before timing repair. The SRAM clock pins are detached by
# the common hook and hung on taps of their own, so the common hook's leaf buffer is never placed here.
# The partition offset moves the top's registers against the partitions' registers.
export FLOW_CLOCK_PORT = clk
export FLOW_REGISTER_CLOCK_PORT = reg_clk
export FLOW_CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export FLOW_CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export FLOW_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export FLOW_CLOCK_GATE_CELLS = ICG*
export FLOW_CLOCK_STRIP_INSET = 4
export FLOW_CLOCK_SEGMENT = 130
# The view's insertion delay is its shortest clock path. The partitions' registers sit about 35 ps later on
# average, so the top's registers are aimed that much later too: with 0, flat timing put 365 of the top's
# port registers outside the skew window about the mean of both levels (worst -51 ps) and missed setup at
# the decoder credit inputs by 13.8 ps.
export FLOW_CLOCK_PARTITION_OFFSET = 35
# The merge buffers take 50 ps of hold on every input at every corner from a typical-only view, so their
# taps are clocked ahead of the registers that write them. Their read data comes 218 ps after the clock
# and still reaches its registers late enough.
export FLOW_CLOCK_SRAM_ADVANCE = 80
export FLOW_MACRO_CLOCK_PINS = rclk wclk
export FLOW_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/str_top/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/str_top/clock_balance.tcl
export FLOW_SDC_PATH = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 3

# Repair may use SLVT anywhere. The SLVT cells with slack to spare then go back to LVT until SLVT is under
# its aim.
export FLOW_VT_TWIN = _ASAP7_75t_SL _ASAP7_75t_L
export FLOW_VT_SHARE_AIM = 22
export FLOW_VT_SLACK_FLOOR = $(SETUP_SLACK_MARGIN)
export PRE_GLOBAL_ROUTE_TCL = flow/str_top/grt_repair.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/vt_recover.tcl

# HOLD AT THE CREDIT INPUTS AFTER ROUTING
export POST_DETAIL_ROUTE_TCL = flow/str_top/route_hold.tcl
export FLOW_PORT_HOLD_PORTS = dec_credit*
export FLOW_PORT_HOLD_TARGET = 3
export FLOW_PORT_HOLD_CELL = BUFx2_ASAP7_75t_R

# ROUTING AND FINISH
# The partition's layout is streamed in with the top. The merge buffers have no layout of their own.
export ADDITIONAL_GDS = $(CARRIER_GDS)
export FLOW_PARTITION_GDS = $(CARRIER_GDS)
export GDS_ALLOW_EMPTY = fake.*

# HASHED INPUTS OF EACH STAGE
export FLOW_FLOORPLAN_INPUTS = $(LAYER_PARASITICS_FILE) flow/str_top/plan.tcl flow/str_top/outline.tcl flow/str_top/bumps.tcl \
                               $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(POST_PDN_TCL) \
                               flow/str_top/power_sources.tcl \
                               $(POST_FLOORPLAN_TCL) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
export FLOW_PLACE_INPUTS = $(PRE_IO_PLACEMENT_TCL) $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) \
                           flow/common/scan_stitch.tcl
export FLOW_CTS_INPUTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/common/cts_detach.tcl flow/common/cts_attach.tcl \
                         flow/common/cts_repair.tcl flow/common/vt_swap.tcl flow/common/vt_recover.tcl
export FLOW_GRT_INPUTS = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) flow/common/vt_swap.tcl
export FLOW_ROUTE_INPUTS = $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
export FLOW_FINISH_INPUTS = $(PRE_FINAL_REPORT_TCL) $(CARRIER_GDS) flow/common/gds_unique.py

# EQUIVALENCE
export FLOW_EQUIV_CLOCKS = clk reg_clk
export FLOW_EQUIV_CONSTANTS = scan_en 0 test_mode 0
export FLOW_EQUIV_REMOVE_PORTS = scan_out
