export DESIGN_NAME = str_carrier
export DESIGN_NICKNAME = str_carrier
export PLATFORM = asap7

# SOURCES
# The sources are those that the design's description names. They are read once, since the flow expands
# its variables for every command.
DESIGN_JSON ?= designs/str_carrier.json
DESIGN_FILES := $(shell python3 flow/common/design_files.py $(DESIGN_JSON) files)
DESIGN_INCLUDES := $(shell python3 flow/common/design_files.py $(DESIGN_JSON) inc)
export VERILOG_FILES ?= $(DESIGN_FILES)
export VERILOG_INCLUDE_DIRS ?= $(DESIGN_INCLUDES)
export SDC_FILE = constraints/str_carrier_func.sdc
export FLOW_SIGNOFF_SDC = constraints/str_carrier_func.sdc
export FLOW_SDC_FILES = constraints/str_carrier_func.sdc constraints/str_carrier_shift.sdc \
                        constraints/str_carrier.sdc /opt/signoff/sdc.tcl
export SYNTH_SDC_DIR = /opt/signoff

# LIBRARIES
# Flops, clock gates and clock buffers are LVT, the first threshold named. RVT and SLVT serve logic, SLVT
# held to a minority by its leakage price.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_LIB_FILES = $(WC_NLDM_LIB_FILES)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SYNTH_LEAK_PRICE = 0.3
export FLOW_SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Setup is repaired at the slow corner and hold at the slow and the fast one.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_SLOW_LIB_FILES)
export FAST_LIB_FILES = $(FLOW_FAST_LIB_FILES)

# The platform's list also bars the scan flops and clock gates, which the design needs, so the flow passes
# this list in its place. DFFHQx4 and DFFLQx4 have no scan twin, and flops of the other thresholds are
# barred so that repair keeps every flop LVT.
LVT_ONLY = DFF* SDF* ICG* DHL* DLL*
export FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* \
                       $(foreach vt,R SL,$(addsuffix _ASAP7_75t_$(vt),$(LVT_ONLY)))

# SYNTHESIS
export SYNTH_EFFORT = medium
# Flat: keeping the equalizer, LMS, NCO and loop filter as modules lost 25 ps of placed slack.
export SYNTH_KEEP_MODULES =
export SYNTH_RESET_INPUTS = rst_n

# FLOORPLAN
# The outline comes from the synthesized area (make str_carrier-outline).
export FLOW_UTILIZATION = 62
export FLOW_ASPECT_RATIO = 2.5
export FLOW_CORE_MARGIN = 1.08
export FLOW_TAP_DISTANCE = 25
export FLOW_OUTLINE_TCL = flow/common/outline.tcl
export FLOW_OUTLINE_FILE ?= flow/str_carrier/outline.mk
# Read only if present, so that the first synthesis can run before the outline exists.
-include $(FLOW_OUTLINE_FILE)

export MACRO_PLACEMENT_TCL = flow/str_carrier/macros.tcl
export FLOW_MACRO_INSET = 10
export FLOW_MACRO_HALO = 2
export FLOW_HOLD_BAND = 4
export MACRO_ROWS_HALO_X = $(FLOW_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(FLOW_MACRO_HALO)
export FLOW_MACRO_COUNT = 2
export IO_CONSTRAINTS = flow/str_carrier/pins.tcl
export FLOW_PIN_SIDES = west {smp_* rst_n scan_en test_mode scan_in* scan_out*} east {sym_* cfg_* enable}
export FLOW_CLOCK_PORT = clk
export TAPCELL_TCL = flow/str_carrier/taps.tcl
export PDN_TCL = flow/str_carrier/pdn.tcl

# Signal routing stays on M1 to M6. M1 carries the cell pins and rails, so wires start on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FLOW_TOP_LAYER = M6
export FLOW_SUPPLY_PIN_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# SCAN
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/common/scan_stitch.tcl
export FLOW_SCAN_PLAIN_FLOPS = DFF*
export FLOW_SCAN_TWIN = DFFHQN SDFH DFFLQN SDFL
export FLOW_SCAN_FALLING = SDFL*
export FLOW_SCAN_ENABLE = scan_en
export FLOW_SCAN_ENABLE_PIN = SE
export FLOW_SCAN_IN_PIN = SI
export FLOW_SCAN_OUT_PIN = QN
export FLOW_SCAN_IN_PORT = scan_in
export FLOW_SCAN_OUT_PORT = scan_out
export FLOW_SCAN_CHAINS = clk 0 15
export FLOW_SCAN_EXCLUDE =
export FLOW_SCAN_ENABLE_FANOUT = 64

# EVERY STAGE
export LAYER_PARASITICS_FILE = flow/common/stage_setup.tcl

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.08
export PRE_DETAIL_PLACE_TCL = flow/common/place_repair.tcl

# CLOCK TREE
# The tree starts at the south pin. The SRAM clock pins are detached while it is built and hung on its
# leaves after, and the constraints are read again on the built tree before timing repair.
export FLOW_MACRO_CLOCK_PINS = rclk wclk
export FLOW_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = flow/common/cts_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_repair.tcl
export FLOW_SDC_PATH = $(SDC_FILE)
# Flat timing reads hold inside a partition a few ps worse than the partition alone, so hold is repaired
# with that much in hand.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 3
# Repair may spend up to 10% of area on 1% of the period, since the block has room left in its rows.
export FLOW_AREA_PER_PERIOD = 10
# Repair may use SLVT anywhere. The SLVT cells with slack to spare then go back to LVT until SLVT is under
# 12% of the cells or as far as slack allows, which leaves room under the cap of 25% for later swaps.
export FLOW_VT_TWIN = _ASAP7_75t_SL _ASAP7_75t_L
export FLOW_VT_SHARE_AIM = 12
export FLOW_VT_SLACK_FLOOR = $(SETUP_SLACK_MARGIN)

# ROUTING AND FINISH
export PRE_GLOBAL_ROUTE_TCL = flow/common/vt_swap.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/vt_recover.tcl
# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# HASHED INPUTS OF EACH STAGE
export FLOW_FLOORPLAN_INPUTS = $(LAYER_PARASITICS_FILE) $(FLOW_OUTLINE_FILE) $(MACRO_PLACEMENT_TCL) $(IO_CONSTRAINTS) $(TAPCELL_TCL) \
                               $(PDN_TCL) $(POST_FLOORPLAN_TCL) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)
export FLOW_PLACE_INPUTS = $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_DETAIL_PLACE_TCL)
export FLOW_CTS_INPUTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/common/cts_attach.tcl flow/common/vt_swap.tcl flow/common/vt_recover.tcl
export FLOW_GRT_INPUTS = $(FASTROUTE_TCL) $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL)
export FLOW_ROUTE_INPUTS = $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL)
export FLOW_FINISH_INPUTS = $(PRE_FINAL_REPORT_TCL)

# EQUIVALENCE
export FLOW_EQUIV_CLOCKS = clk
export FLOW_EQUIV_CONSTANTS = scan_en 0 test_mode 0
export FLOW_EQUIV_REMOVE_PORTS = scan_out
