export DESIGN_NAME = str_top
export DESIGN_NICKNAME = str_top
export PLATFORM = asap7

# SOURCES
# The partitions are hardened, so their RTL stays out of the top's synthesis and the abstract stands in.
export DESIGN_JSON ?= design.json
TOP_SOURCES = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 flow/common/design_files.py $(DESIGN_JSON) files),\
              $(wildcard rtl/common/*.sv rtl/top/*.sv))
export VERILOG_FILES ?= $(filter-out rtl/carrier/% rtl/models/%,$(TOP_SOURCES))
export VERILOG_INCLUDE_DIRS ?= $(if $(wildcard $(DESIGN_JSON)),$(shell python3 flow/common/design_files.py $(DESIGN_JSON) inc))
export SDC_FILE = constraints/str_top_func.sdc
export FLOW_SIGNOFF_SDC = constraints/str_top_func.sdc
export FLOW_SDC_FILES = constraints/str_top_func.sdc constraints/str_top_shift.sdc /opt/signoff/sdc.tcl
export SYNTH_SDC_DIR = /opt/signoff

# PARTITION ABSTRACT
# The partition flow writes the LEF and a Liberty view for each corner; the slow one times the top here.
export CARRIER_VIEWS ?= build/str_carrier/views
export CARRIER_LEF ?= $(abspath $(CARRIER_VIEWS)/str_carrier.lef)
export CARRIER_LIB ?= $(abspath $(CARRIER_VIEWS)/str_carrier_slow.lib)

# LIBRARIES
# Flops, clock gates and clock buffers are LVT, the first threshold named. RVT and SLVT serve logic, SLVT
# held to a minority by its leakage price.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES)
export ADDITIONAL_LEFS = $(CARRIER_LEF) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(CARRIER_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SYNTH_LEAK_PRICE = 1.0

# The platform's list also bars the scan flops and clock gates, which the design needs, so the flow passes
# this list in its place. DFFHQx4 and DFFLQx4 have no scan twin, and flops of the other thresholds are
# barred so that repair keeps every flop LVT.
LVT_ONLY = DFF* SDF* ICG* DHL* DLL*
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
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
export POST_PDN_TCL = flow/str_top/power_sources.tcl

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

# HASHED INPUTS OF EACH STAGE
export FLOW_FLOORPLAN_INPUTS = $(LAYER_PARASITICS_FILE) flow/str_top/plan.tcl flow/str_top/outline.tcl flow/str_top/bumps.tcl \
                               $(MACRO_PLACEMENT_TCL) $(POST_MACRO_PLACE_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(POST_PDN_TCL) \
                               $(POST_FLOORPLAN_TCL) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
export FLOW_PLACE_INPUTS = $(PRE_IO_PLACEMENT_TCL) $(POST_GLOBAL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) \
                           flow/common/scan_stitch.tcl

# EQUIVALENCE
export FLOW_EQCHECK_CLOCKS = clk reg_clk
export FLOW_EQCHECK_CONSTANTS = scan_en 0 test_mode 0
export FLOW_EQCHECK_REMOVE_PORTS = scan_out
