FLOW_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
export FLOW_BUILD
FLOW_THREADS ?= 4
PYTHON ?= python3
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
SIGNOFF ?= signoff

# The layout steps read the functional SDC with the test controls free, so that shift paths are timed and
# get their hold repair there.
export FLOW_TEST_PORTS = free

# Settings that only the router takes, read by every layout stage.
export FLOW_TOOL_SETTINGS = $(abspath tools/layout_settings.tcl)

.PHONY: FORCE
FORCE:

ifeq ($(FLOW_LEVEL),)

# LEVEL TARGETS
FLOW_LEVELS ?= $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
FLOW_STEPS := settings synth outline floorplan place cts grt route eco finish report report-cts report-final def picture views handoff handoff-extraction handoff-check-bad equivalence check check-bad early clean

define level_targets
.PHONY: $(addprefix $(1)-,$(FLOW_STEPS))
$(addprefix $(1)-,$(FLOW_STEPS)):
	@$$(MAKE) --no-print-directory -f $(FLOW_MK) FLOW_LEVEL=$(1) $$(patsubst $(1)-%,%,$$@)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call level_targets,$(level))))

else

# ONE LEVEL
LEVEL_DIR := $(FLOW_BUILD)/$(FLOW_LEVEL)
CONFIG := $(or $(FLOW_CONFIG),flow/$(FLOW_LEVEL)/config.mk)
# A revision's configuration includes its base level's and names the routed database that its ECO starts from.
FLOW_BASE_CONFIG := $(shell sed -n 's/^include *//p' $(CONFIG))
FLOW_BASE_CONFIG += $(if $(FLOW_BASE_CONFIG),$(shell sed -n 's/^include *//p' $(FLOW_BASE_CONFIG)))
FLOW_ECO_SOURCE := $(subst $$(FLOW_BUILD),$(FLOW_BUILD),$(shell sed -n 's/^export FLOW_ECO_SOURCE *[:?]*= *//p' $(CONFIG)))
# A functional ECO names the routed netlist that its plan compares with the level's own synthesis.
FLOW_ECO_DIFF := $(shell sed -n 's/^export FLOW_ECO_BASE_NETLIST.*/1/p' $(CONFIG))
SETTINGS := $(LEVEL_DIR)/settings.env
SYNTH_DIR := $(LEVEL_DIR)/synth
# A revision's level is named after its base level, whose design name its netlist keeps.
FLOW_BASE_LEVEL := $(patsubst %_d0,%,$(patsubst %_c0,%,$(patsubst %_b0,%,$(FLOW_LEVEL))))
NETLIST := $(SYNTH_DIR)/$(FLOW_BASE_LEVEL).v
RESULTS := $(LEVEL_DIR)/results
LOGS := $(LEVEL_DIR)/logs
REPORTS := $(LEVEL_DIR)/reports
STAMPS := $(LEVEL_DIR)/stamps

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(CONFIG)) \
       WORK_HOME=$(abspath $(LEVEL_DIR)) RESULTS_DIR=$(abspath $(RESULTS)) LOG_DIR=$(abspath $(LOGS)) \
       REPORTS_DIR=$(abspath $(REPORTS)) OBJECTS_DIR=$(abspath $(LEVEL_DIR)/objects) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$$(FLOW_DONT_USE)'
IN_SETTINGS = set -a && . $(SETTINGS) && set +a &&

# Each stage depends on a stamp that holds a hash of its inputs. The stamp is rewritten only when that hash
# changes, so a stage is redone when an input changes its content and never for a newer date alone. The
# layout stages hash their configuration, hooks, constraints and settings, not this file, which only
# calls them.
define write_stamp
sha256sum | cut -d' ' -f1 > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SETTINGS
# The flow's variables as the level's configuration and the platform give them.
# Beside these, every FLOW_ and SYNTH_ variable that the level's configuration sets.
SETTING_NAMES := DESIGN_NAME PLATFORM PLATFORM_DIR VERILOG_FILES VERILOG_INCLUDE_DIRS SYNTH_BLACKBOXES \
                 SDC_FILE LIB_FILES ADDITIONAL_LIBS TECH_LEF SC_LEF ADDITIONAL_LEFS SET_RC_TCL \
                 LAYER_PARASITICS_FILE TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT TAP_CELL_NAME \
                 MAX_ROUTING_LAYER MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL RCX_RULES FILL_CELLS \
                 $(sort $(shell sed -n 's/^export \(\(FLOW\|SYNTH\)_[A-Z0-9_]*\).*/\1/p' $(CONFIG) \
                   flow/$(FLOW_LEVEL)/config.mk $(FLOW_BASE_CONFIG)))

$(SETTINGS): FORCE
	@mkdir -p $(dir $@)
	@$(ORFS) $(addprefix print-,$(SETTING_NAMES)) \
	  | sed -n "s/^\([A-Z0-9_]*\): *\(.*\)$$/\1='\2'/p" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: settings
settings: $(SETTINGS)
	@cat $(SETTINGS)

# SYNTHESIS
$(STAMPS)/synth: $(SETTINGS) FORCE
	@mkdir -p $(dir $@)
	@$(IN_SETTINGS) cat $(FLOW_MK) tools/synth.tcl $(SETTINGS) $$VERILOG_FILES $$FLOW_SDC_FILES \
	  $$SYNTH_LIB_FILES $$ADDITIONAL_LIBS | $(write_stamp)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(FLOW_LEVEL), log in $(SYNTH_DIR)/synth.log"
	@$(IN_SETTINGS) SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_MACRO_LIB_FILES="$$ADDITIONAL_LIBS" \
	  DONT_USE_CELLS="$$FLOW_DONT_USE" NUM_CORES=$(FLOW_THREADS) \
	  /usr/bin/time -f 'elapsed %e s, %M kB' $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|elapsed" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/threshold.txt

.PHONY: synth
synth: $(NETLIST)

# OUTLINE
# Sets the outline from the synthesized cell area. The result is committed and read by the floorplan, so
# this runs only when asked for.
.PHONY: outline
outline: $(NETLIST)
	@$(IN_SETTINGS) FLOW_NETLIST=$(NETLIST) $(LAYPNR) -exit $$FLOW_OUTLINE_TCL > $(SYNTH_DIR)/outline.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/outline.log; exit 1; }
	@$(IN_SETTINGS) cat $$FLOW_OUTLINE_FILE

# FLOORPLAN
$(STAMPS)/floorplan: $(NETLIST) $(SETTINGS) FORCE
	@$(IN_SETTINGS) cat $(FLOW_TOOL_SETTINGS) $(CONFIG) $(NETLIST) $(SETTINGS) $$FLOW_SDC_FILES $$FLOW_FLOORPLAN_INPUTS \
	  flow/common/write_def.tcl | $(write_stamp)

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(RESULTS) $(LOGS)
	@cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	@$(IN_SETTINGS) cp $$SDC_FILE $(RESULTS)/1_2_yosys.sdc
	@echo "floorplan of $(FLOW_LEVEL), logs in $(LOGS)"
	@$(ORFS) do-1_synth do-floorplan > $(LOGS)/floorplan.log 2>&1 || { tail -40 $(LOGS)/floorplan.log; exit 1; }
	@$(call write_defs,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan)
	@grep -h "elapsed" $(LOGS)/2_*.log | sed 's/^/  /'

.PHONY: floorplan
floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place: $(RESULTS)/2_floorplan.odb $(SETTINGS) FORCE
	@$(IN_SETTINGS) cat $(FLOW_TOOL_SETTINGS) $(CONFIG) $(RESULTS)/2_floorplan.odb $(SETTINGS) $$FLOW_SDC_FILES \
	  $$FLOW_PLACE_INPUTS flow/common/write_def.tcl | $(write_stamp)

$(RESULTS)/3_place.odb: $(STAMPS)/place
	@echo "placement of $(FLOW_LEVEL), logs in $(LOGS)"
	@$(ORFS) do-place > $(LOGS)/place.log 2>&1 || { tail -40 $(LOGS)/place.log; exit 1; }
	@$(call write_defs,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_place)
	@grep -h "elapsed" $(LOGS)/3_*.log | sed 's/^/  /'

.PHONY: place
place: $(RESULTS)/3_place.odb $(REPORTS)/place_timing.txt

# LATER STAGES
# Each takes the last database of the stage before it. Arguments: stage, its input database, its
# output database, the flow's targets, the DEFs to write.
define later_stage
$(STAMPS)/$(1): $(RESULTS)/$(2) $(SETTINGS) FORCE
	@$$(IN_SETTINGS) cat $(FLOW_TOOL_SETTINGS) $(CONFIG) $(RESULTS)/$(2) $(SETTINGS) $$$$FLOW_SDC_FILES \
	  $$$$FLOW_$(shell echo $(1) | tr a-z A-Z)_INPUTS | $$(write_stamp)

$(RESULTS)/$(3): $(STAMPS)/$(1)
	@echo "$(1) of $(FLOW_LEVEL), logs in $(LOGS)"
	@$$(ORFS) $(4) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
$(if $(5),	@$$(call write_defs,$(5)))
	@grep -h "elapsed" $(LOGS)/$(1).log | sed 's/^/  /'

.PHONY: $(1)
$(1): $(RESULTS)/$(3)
endef

$(eval $(call later_stage,cts,3_place.odb,4_cts.odb,do-cts,4_cts))
$(eval $(call later_stage,grt,4_cts.odb,5_1_grt.odb,do-grt,5_1_grt))
ifeq ($(FLOW_ECO_SOURCE),)
$(eval $(call later_stage,route,5_1_grt.odb,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,))
else

# ECO
# A revision that starts from another layout's routed database takes it through the ECO script in place of
# placement and routing, and then through the same finish.
$(STAMPS)/eco: $(FLOW_ECO_SOURCE) $(SETTINGS) $(if $(FLOW_ECO_DIFF),$(NETLIST)) FORCE
	@mkdir -p $(dir $@)
	@$(IN_SETTINGS) cat $(FLOW_TOOL_SETTINGS) $(CONFIG) $(FLOW_ECO_SOURCE) $(SETTINGS) $$FLOW_SDC_FILES \
	  $${FLOW_ECO_SCRIPT:-flow/common/eco.tcl} $$FLOW_SLOW_LIB_FILES $$FLOW_FAST_LIB_FILES \
	  $(if $(FLOW_ECO_DIFF),$(NETLIST) $$FLOW_ECO_BASE_NETLIST flow/common/eco_diff.py) | $(write_stamp)

# The plan of a functional ECO: the routed netlist's logic that the level's synthesis changes.
$(RESULTS)/eco_plan.tcl: $(STAMPS)/eco
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@$(IN_SETTINGS) $(PYTHON) flow/common/eco_diff.py --base $$FLOW_ECO_BASE_NETLIST --revised $(NETLIST) \
	  --liberty $$SYNTH_LIB_FILES --prefix $$FLOW_ECO_PREFIX --plan $@ --report $(REPORTS)/eco_plan.txt \
	  > $(LOGS)/eco_plan.log 2>&1 || { tail -20 $(LOGS)/eco_plan.log; exit 1; }
	@head -6 $(REPORTS)/eco_plan.txt

$(RESULTS)/5_route.odb: $(STAMPS)/eco $(if $(FLOW_ECO_DIFF),$(RESULTS)/eco_plan.tcl)
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	@echo "eco of $(FLOW_LEVEL) from $(FLOW_ECO_SOURCE), log in $(LOGS)/eco.log"
	@$(IN_SETTINGS) FLOW_ECO_RESULTS=$(RESULTS) FLOW_ECO_REPORTS=$(REPORTS) FLOW_ECO_REPORT=$(REPORTS)/eco.txt \
	  FLOW_ECO_PLAN=$(RESULTS)/eco_plan.tcl \
	  /usr/bin/time -f 'elapsed %e s, %M kB' $(LAYPNR) -threads $(FLOW_THREADS) -exit $${FLOW_ECO_SCRIPT:-flow/common/eco.tcl} \
	  > $(LOGS)/eco.log 2>&1 || { tail -40 $(LOGS)/eco.log; exit 1; }
	@cat $(REPORTS)/eco.txt
	@grep -h "elapsed" $(LOGS)/eco.log | sed 's/^/  /'

.PHONY: eco
eco: $(RESULTS)/5_route.odb
endif
$(eval $(call later_stage,finish,5_route.odb,6_final.gds,do-finish do-gds,))

# A level that streams in a partition's GDS gets the shared cells drawn once, as in the partition.
$(RESULTS)/6_final.gds.unique: $(RESULTS)/6_final.gds
	@$(IN_SETTINGS) if [ -n "$$FLOW_PARTITION_GDS" ]; then \
	  klayout -zz -rd gds=$< -rd partitions="$$FLOW_PARTITION_GDS" -r flow/common/gds_unique.py > $(LOGS)/gds_unique.log 2>&1 \
	  || { tail -20 $(LOGS)/gds_unique.log; exit 1; }; cat $(LOGS)/gds_unique.log; fi
	@touch $@

.PHONY: finish
finish: $(RESULTS)/6_final.gds.unique

# DEF OF EACH SAVED STAGE
# Written by the stage that saved the database, three at a time.
define write_defs
printf '%s\n' $(1) | xargs -P 3 -I{} sh -c 'FLOW_ODB=$(RESULTS)/{}.odb FLOW_DEF=$(RESULTS)/{}.def \
  $(LAYPNR) -exit flow/common/write_def.tcl > $(LOGS)/{}_def.log 2>&1 || { tail -20 $(LOGS)/{}_def.log; exit 1; }'
endef

.PHONY: def
def: $(RESULTS)/3_place.odb
	@ls $(RESULTS)/*.def

# TIMING AT PLACEMENT
# The sign-off mode's own SDC, with the test controls held, at the slow corner.
$(REPORTS)/place_timing.txt: $(RESULTS)/3_place.odb
	@$(IN_SETTINGS) env -u FLOW_TEST_PORTS FLOW_ODB=$< FLOW_SDC=$$FLOW_SIGNOFF_SDC FLOW_REPORT=$@ \
	  $(LAYPNR) -exit flow/common/report_timing.tcl > $(LOGS)/place_timing.log 2>&1 \
	  || { tail -20 $(LOGS)/place_timing.log; exit 1; }
	@head -12 $@

.PHONY: report
report: $(REPORTS)/place_timing.txt

# TIMING OF LATER STAGES
# Arguments: report name, database, parasitics (empty for estimates), corner, the stage's last result.
define stage_report
$(REPORTS)/$(1).txt: $(RESULTS)/$(5)
	@$$(IN_SETTINGS) env -u FLOW_TEST_PORTS FLOW_TREE=1 FLOW_ODB=$(RESULTS)/$(2) FLOW_SDC=$$$$FLOW_SIGNOFF_SDC FLOW_REPORT=$$@ \
	  FLOW_SPEF=$(3) FLOW_LIBS="$$$$FLOW_$(4)_LIB_FILES" \
	  $(LAYPNR) -exit flow/common/report_timing.tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@head -12 $$@
endef
$(eval $(call stage_report,cts_timing,4_cts.odb,,SLOW,4_cts.odb))
$(eval $(call stage_report,final_timing,6_final.odb,$(RESULTS)/6_final.spef,SLOW,6_final.gds))
$(eval $(call stage_report,final_timing_fast,6_final.odb,$(RESULTS)/6_final.spef,FAST,6_final.gds))

.PHONY: report-cts report-final
report-cts: $(REPORTS)/cts_timing.txt
report-final: $(REPORTS)/final_timing.txt $(REPORTS)/final_timing_fast.txt

# PICTURE
$(LEVEL_DIR)/$(FLOW_LEVEL).png: $(RESULTS)/6_final.gds
	@$(IN_SETTINGS) QT_QPA_PLATFORM=offscreen FLOW_DEF=$(RESULTS)/6_final.def FLOW_IMAGE=$@ \
	  FLOW_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
	  $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }
	@echo "picture in $@"

.PHONY: picture
picture: $(LEVEL_DIR)/$(FLOW_LEVEL).png

# EQUIVALENCE
# The final netlist against the RTL, clock tree, repairs and any ECO included. A revision's level is
# proved against the same RTL, with its base level's synthesis stages as hints, and a new grade's level
# against its own synthesis. The checker refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
EQ_DIR = $(realpath $(LEVEL_DIR))/eqcheck
EQ_SYNTH_DIR := $(if $(FLOW_ECO_SOURCE),$(if $(FLOW_ECO_DIFF),$(SYNTH_DIR),$(FLOW_BUILD)/$(FLOW_BASE_LEVEL)/synth),$(SYNTH_DIR))

.PHONY: equivalence
equivalence: $(RESULTS)/6_final.gds
	@rm -rf $(LEVEL_DIR)/eqcheck && mkdir -p $(LEVEL_DIR)/eqcheck/in
	@$(IN_SETTINGS) FLOW_ODB=$(RESULTS)/6_final.odb FLOW_NETLIST=$(EQ_DIR)/in/netlist.v \
	  FLOW_REMOVE_PORTS="$$FLOW_EQUIV_REMOVE_PORTS" \
	  $(LAYPNR) -exit flow/common/write_check_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	@$(IN_SETTINGS) $(GATESYN) ref --top $$DESIGN_NAME $$(for lib in $$SYNTH_LIB_FILES $$ADDITIONAL_LIBS; do echo --lib $$lib; done) \
	  $$(for port in $$FLOW_EQUIV_REMOVE_PORTS; do echo --remove-port $$port; done) \
	  $$(for dir in $$VERILOG_INCLUDE_DIRS; do echo -I $$dir; done) \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $$VERILOG_FILES > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	@test -d $(EQ_SYNTH_DIR)/stages || { echo "no synthesis stages in $(EQ_SYNTH_DIR)"; exit 1; }
	@cp -r $(EQ_SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(IN_SETTINGS) FLOW_EQ_DIR=$(EQ_DIR) FLOW_THREADS=$(FLOW_THREADS) $(PYTHON) tools/eqcheck_job.py \
	  > $(EQ_DIR)/job.yaml
	@echo "equivalence of $(FLOW_LEVEL), log in $(EQ_DIR)/eqcheck.log"
	@cd $(EQ_DIR) && /usr/bin/time -f 'elapsed %e s, %M kB' $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# ABSTRACT VIEWS
# The LEF and a Liberty view for each corner, from the latest database, for the level above. The SDC is read
# without driving cells, which would be counted into every arc.
VIEWS := $(LEVEL_DIR)/views
FLOW_VIEW_SOURCE ?= $(RESULTS)/6_final.odb
FLOW_VIEW_SPEF ?= $(if $(filter %/6_final.odb,$(FLOW_VIEW_SOURCE)),$(RESULTS)/6_final.spef)

FLOW_VIEW_STAGE ?= $(if $(filter %/6_final.odb,$(FLOW_VIEW_SOURCE)),$(RESULTS)/6_final.gds,$(FLOW_VIEW_SOURCE))

$(VIEWS)/$(FLOW_LEVEL).lef: $(FLOW_VIEW_STAGE)
	@mkdir -p $(VIEWS)
	@FLOW_VIEW=lef FLOW_ODB=$(FLOW_VIEW_SOURCE) FLOW_OUT=$@ $(LAYPNR) -exit flow/common/write_views.tcl > $(VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/lef.log; exit 1; }

$(VIEWS)/$(FLOW_LEVEL)_%.lib: $(FLOW_VIEW_STAGE)
	@mkdir -p $(VIEWS)
	@$(IN_SETTINGS) eval libs=\"\$$FLOW_$$(echo $* | tr a-z A-Z)_LIB_FILES\" && \
	  SDC_VIEWS=1 FLOW_VIEW=$* FLOW_LIBS="$$libs" FLOW_ODB=$(FLOW_VIEW_SOURCE) FLOW_SPEF=$(FLOW_VIEW_SPEF) FLOW_SDC=$$SDC_FILE FLOW_OUT=$@ \
	  $(LAYPNR) -exit flow/common/write_views.tcl > $(VIEWS)/$*.log 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

.PHONY: views
views: $(VIEWS)/$(FLOW_LEVEL).lef $(patsubst %,$(VIEWS)/$(FLOW_LEVEL)_%.lib,slow typical fast)
	@ls $(VIEWS)/*.lef $(VIEWS)/*.lib

# HAND-OFF VIEWS
# The level's layout, netlist, extraction, abstract and timing views, and standalone constraints of each mode
# at each corner, each read back against its source. The extraction is sign-off's own, made by its
# parasitics check from the routed database, and the Liberty views and constraints are timed on it. Where a
# sign-off run of the level is there, its extraction must be the same. The kit has one set of extraction
# rules, so the extraction stands for every corner. A top's views take its partition's hand-off views. The
# Liberty views are of the functional mode, with the test controls held as it holds them.
# GDS and SPEF carry a fixed write time, so that a rebuild matches the manifest.
# A revision's level is named after its base with the revision as suffix, and so are its constraints.
HANDOFF := $(FLOW_BUILD)/handoff/$(FLOW_LEVEL)
HANDOFF_EXTRACTION := $(FLOW_BUILD)/handoff_extraction/$(FLOW_LEVEL)
SIGNOFF_OUT ?= $(FLOW_BUILD)/signoff
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_BASE := $(FLOW_BASE_LEVEL)
HANDOFF_SUFFIX := $(patsubst $(HANDOFF_BASE)%,%,$(FLOW_LEVEL))
HANDOFF_MODES := $(foreach mode,func shift,$(mode):constraints/$(HANDOFF_BASE)_$(mode)$(HANDOFF_SUFFIX).sdc)
HANDOFF_REVISION := $(if $(HANDOFF_SUFFIX),$(shell echo $(HANDOFF_SUFFIX) | tr -d _ | tr a-z A-Z),A0)

# The corner's Liberty files, with the partition's flow views swapped for its hand-off views.
HANDOFF_LIBS = eval libs=\"\$$FLOW_$$(echo $(1) | tr a-z A-Z)_LIB_FILES\" && \
  if [ -n "$$FLOW_PARTITION_GDS" ]; then \
    partition=$$(basename $$(dirname $$(dirname $$FLOW_PARTITION_GDS))); \
    libs=$$(echo $$libs | sed "s|[^ ]*/$${partition}_$(1)\.lib|$(abspath $(FLOW_BUILD))/handoff/$${partition}/str_carrier_$(2).lib|"); \
    test -f $(abspath $(FLOW_BUILD))/handoff/$${partition}/str_carrier_$(2).lib && echo "$$libs" | grep -q "/handoff/$${partition}/" \
      || { echo "no hand-off view of $$partition at $(2) in place of its flow view"; exit 1; }; \
  fi
HANDOFF_SPEF = $(HANDOFF)/$${DESIGN_NAME}_$(1).spef
HANDOFF_SDC_RUN = $(IN_SETTINGS) $(call HANDOFF_LIBS,$(1),$(4)) && \
  env -u FLOW_TEST_PORTS FLOW_REVISION=$(HANDOFF_REVISION) FLOW_HANDOFF_STEP=$(2) FLOW_MODE=$(3) FLOW_CORNER_NAME=$(4) FLOW_LIBS="$$libs" \
  FLOW_ODB=$(RESULTS)/6_final.odb FLOW_SPEF=$(call HANDOFF_SPEF,$(4)) FLOW_SDC=$(5) FLOW_OUT=$(6) \
  $(LAYPNR) -exit flow/common/handoff_sdc.tcl

# Sign-off's extraction of the routed level, by its parasitics check alone.
.PHONY: handoff-extraction
handoff-extraction: $(RESULTS)/6_final.gds
	@mkdir -p $(dir $(HANDOFF_EXTRACTION))
	@echo "extraction of $(FLOW_LEVEL) by sign-off, in $(HANDOFF_EXTRACTION)"
	@env -u FLOW_TEST_PORTS $(SIGNOFF) run signoff/$(FLOW_LEVEL).toml --only parasitics --out $(HANDOFF_EXTRACTION) \
	  > $(HANDOFF_EXTRACTION).log 2>&1; grep -q '^PASS  parasitics' $(HANDOFF_EXTRACTION).log \
	  || { tail -20 $(HANDOFF_EXTRACTION).log; exit 1; }

.PHONY: handoff
handoff: views handoff-extraction
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/sdc $(HANDOFF)/logs
	@$(IN_SETTINGS) python3 flow/common/handoff_stamp.py gds $(RESULTS)/6_final.gds $(HANDOFF)/$$DESIGN_NAME.gds && \
	  cp $(RESULTS)/6_final.v $(HANDOFF)/$$DESIGN_NAME.v && \
	  cp $(RESULTS)/6_final.odb $(HANDOFF)/$$DESIGN_NAME.odb && \
	  cp $(VIEWS)/$(FLOW_LEVEL).lef $(HANDOFF)/$$DESIGN_NAME.lef && \
	  for corner in $(HANDOFF_CORNERS); do \
	    python3 flow/common/handoff_stamp.py spef $(HANDOFF_EXTRACTION)/parasitics/$${corner##*:}.spef \
	      $(call HANDOFF_SPEF,$${corner##*:}) || exit 1; \
	    signed=$(SIGNOFF_OUT)/$(FLOW_LEVEL)/parasitics/$${corner##*:}.spef; \
	    if [ -f $$signed ]; then \
	      python3 flow/common/handoff_stamp.py spef $$signed $(HANDOFF)/logs/signed.spef > /dev/null && \
	      cmp -s $(HANDOFF)/logs/signed.spef $(call HANDOFF_SPEF,$${corner##*:}) \
	      || { echo "the extraction differs from the sign-off run's $$signed"; exit 1; }; \
	      rm $(HANDOFF)/logs/signed.spef; echo "$${corner##*:} extraction: the same as the sign-off run's"; \
	    else echo "$${corner##*:} extraction: no sign-off run of $(FLOW_LEVEL) to compare with"; fi; \
	  done
	@$(IN_SETTINGS) for corner in $(HANDOFF_CORNERS); do \
	  $(call HANDOFF_LIBS,$${corner%%:*},$${corner##*:}) && \
	  env -u FLOW_TEST_PORTS SDC_VIEWS=1 FLOW_VIEW=$${corner%%:*} FLOW_LIBS="$$libs" FLOW_ODB=$(RESULTS)/6_final.odb \
	    FLOW_SPEF=$(call HANDOFF_SPEF,$${corner##*:}) FLOW_SDC=$$SDC_FILE FLOW_OUT=$(HANDOFF)/$${DESIGN_NAME}_$${corner##*:}.lib \
	    $(LAYPNR) -exit flow/common/write_views.tcl > $(HANDOFF)/logs/lib_$${corner##*:}.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/lib_$${corner##*:}.log; exit 1; }; \
	  ! grep '^\[WARNING' $(HANDOFF)/logs/lib_$${corner##*:}.log | grep -v 'LPN-0006' | grep . \
	    || { echo "warnings in $(HANDOFF)/logs/lib_$${corner##*:}.log"; exit 1; }; \
	done
	@$(IN_SETTINGS) if [ -n "$(FLOW_ECO_SOURCE)" ]; then \
	  mkdir -p $(HANDOFF)/eco && cp $${FLOW_ECO_SCRIPT:-flow/common/eco.tcl} $(CONFIG) $(REPORTS)/eco.txt $(HANDOFF)/eco/; fi
	@$(IN_SETTINGS) if [ -n "$(FLOW_ECO_DIFF)" ]; then \
	  cp flow/common/eco_diff.py $(RESULTS)/eco_plan.tcl $(REPORTS)/eco_plan.txt $$FLOW_ECO_PATCH $(HANDOFF)/eco/; fi
	@$(IN_SETTINGS) for entry in $(HANDOFF_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in $(HANDOFF_CORNERS); do \
	    out=$(HANDOFF)/sdc/$${DESIGN_NAME}_$${mode}_$${corner##*:}.sdc; log=$(HANDOFF)/logs/$${mode}_$${corner##*:}; \
	    { $(call HANDOFF_SDC_RUN,$${corner%%:*},write,$$mode,$${corner##*:},$$sdc,$$out) > $$log.write.log 2>&1 \
	      && $(call HANDOFF_SDC_RUN,$${corner%%:*},check,$$mode,$${corner##*:},$$sdc,$$out) > $$log.check.log 2>&1 \
	      && grep -q '^PASSED' $$log.check.log; } || { tail -20 $$log.*.log; exit 1; }; \
	    ! grep -n '^ *source\|reference_pin' $$out || { echo "$$out is not standalone"; exit 1; }; \
	    echo "$$out: $$(grep 'port path endpoints compared' $$log.check.log)"; \
	  done; \
	done
	@find $(HANDOFF) -name '*.slacks' -delete
	@echo "hand-off views of $(FLOW_LEVEL) in $(HANDOFF)"

# The read-back must fail on constraints whose port budget moved by a picosecond. It takes the hand-off
# extraction, so it runs after the level's hand-off.
.PHONY: handoff-check-bad
handoff-check-bad: $(RESULTS)/6_final.odb
	@rm -rf $(HANDOFF)_bad && mkdir -p $(HANDOFF)_bad
	@$(IN_SETTINGS) test -f $(call HANDOFF_SPEF,SS) || { echo "no hand-off extraction of $(FLOW_LEVEL)"; exit 1; }
	@$(IN_SETTINGS) entry=$(firstword $(HANDOFF_MODES)); mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  out=$(HANDOFF)_bad/$${mode}_SS.sdc; \
	  $(call HANDOFF_SDC_RUN,slow,write,$$mode,SS,$$sdc,$$out) > $(HANDOFF)_bad/write.log 2>&1 || { tail $(HANDOFF)_bad/write.log; exit 1; }; \
	  awk '!done && /^set_input_delay .* -max /{ $$2 = sprintf("%.4f", $$2 + 1); done = 1 } { print }' $$out > $$out.new && mv $$out.new $$out; \
	  if $(call HANDOFF_SDC_RUN,slow,check,$$mode,SS,$$sdc,$$out) > $(HANDOFF)_bad/check.log 2>&1; then \
	    echo "the read-back passed constraints with a changed budget"; exit 1; fi; \
	  grep -q '^MISS' $(HANDOFF)_bad/check.log || { tail $(HANDOFF)_bad/check.log; exit 1; }; \
	  grep '^MISS\|FAILED' $(HANDOFF)_bad/check.log; echo "the read-back fails on a changed budget, as it must"

# FLOORPLAN AND SCAN CHECK
check_on = $(IN_SETTINGS) FLOW_DEF=$(1) FLOW_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" \
           $(OPENROAD) -no_splash -exit tests/floorplan/check.tcl

.PHONY: check
check: $(RESULTS)/3_place.odb
	@$(call check_on,$(RESULTS)/3_place.def)

# The check must fail on a small placement with every kind of miss.
.PHONY: check-bad
check-bad: $(SETTINGS)
	@if $(call check_on,tests/cases/$(FLOW_LEVEL)_floorplan_bad.def); then \
	  echo "the floorplan check passed a bad placement"; exit 1; fi

# EARLY SIGN-OFF
# Sign-off reads the constraints as the modes define them, with the test controls held.
.PHONY: early
early: $(RESULTS)/3_place.odb
	env -u FLOW_TEST_PORTS $(SIGNOFF) run signoff/$(FLOW_LEVEL).toml --early $(RESULTS)/3_place.def

.PHONY: clean
clean:
	rm -rf $(LEVEL_DIR)

endif
