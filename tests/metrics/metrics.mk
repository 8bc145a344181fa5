METRICS_MK := $(lastword $(MAKEFILE_LIST))

FLOW_BUILD ?= build
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow

# LIMITS
export METRIC_SLVT_LIMIT = 25
export METRIC_SLVT_CELLS = *_ASAP7_75t_SL
export METRIC_HOLD_LIMIT = 7
export METRIC_HOLD_NAMES = ^(port_)?hold[0-9]+$$
export METRIC_UTILIZATION = 62
export METRIC_UTILIZATION_TOLERANCE = 1.5
export METRIC_CHANNEL_LIMIT = 12
export METRIC_PARTITION ?= str_carrier
export METRIC_PARTITIONS ?= 4

.PHONY: metrics metrics-str_carrier metrics-str_top metrics-bad

metrics: metrics-str_carrier metrics-str_top

metrics-str_carrier: str_carrier-slvt str_carrier-hold str_carrier-utilization

metrics-str_top: str_top-slvt str_top-hold str_top-channels

# LAYOUT OF A LEVEL
# The latest stage is the last one of the flow's order that has a DEF. Utilization is judged on the
# floorplan, where the outline is set.
STAGES := 2_floorplan 3_place 4_cts 5_1_grt 5_route 5_3_fillcell 6_final
LEVEL_DIR_str_carrier ?= $(FLOW_BUILD)/str_carrier
LEVEL_DIR_str_top ?= $(FLOW_BUILD)/str_top
LEVEL_DIR_str_carrier_b0 ?= $(FLOW_BUILD)/str_carrier_b0
LEVEL_DIR_str_top_b0 ?= $(FLOW_BUILD)/str_top_b0
LEVEL_DIR_str_carrier_c0 ?= $(FLOW_BUILD)/str_carrier_c0
LEVEL_DIR_str_top_c0 ?= $(FLOW_BUILD)/str_top_c0
LEVEL_DIR_str_carrier_d0 ?= $(FLOW_BUILD)/str_carrier_d0
LEVEL_DIR_str_top_d0 ?= $(FLOW_BUILD)/str_top_d0
latest_def = $(lastword $(wildcard $(STAGES:%=$(LEVEL_DIR_$(1))/results/%.def)))

# The script $(1) on the DEF $(2) of level $(3), with the LEFs of that level's flow.
define measure
	@test -f $(LEVEL_DIR_$(3))/settings.env || { echo "$(1): no layout settings in $(LEVEL_DIR_$(3))"; exit 1; }
	@test -n "$(2)" -a -f "$(2)" || { echo "$(1): no layout DEF of $(3) in $(LEVEL_DIR_$(3))/results"; exit 1; }
	@set -a && . $(LEVEL_DIR_$(3))/settings.env && set +a && \
	  METRIC_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" METRIC_DEF=$(2) \
	  $(OPENROAD) -no_splash -exit tests/metrics/$(1).tcl 2>&1 | grep '^FIGURE\|^ok\|^MISS\|PASSED$$\|FAILED$$\|ERROR'; \
	  test $${PIPESTATUS[0]} -eq 0
endef

SHELL := /bin/bash

METRIC_LEVELS := str_carrier str_top str_carrier_b0 str_top_b0 str_carrier_c0 str_top_c0 str_carrier_d0 str_top_d0

.PHONY: $(addsuffix -slvt,$(METRIC_LEVELS)) $(addsuffix -hold,$(METRIC_LEVELS)) str_carrier-utilization str_top-channels \
        str_carrier_d0-utilization str_top_d0-channels

$(addsuffix -slvt,$(METRIC_LEVELS)): %-slvt:
	$(call measure,slvt_share,$(call latest_def,$*),$*)

$(addsuffix -hold,$(METRIC_LEVELS)): %-hold:
	$(call measure,hold_buffers,$(call latest_def,$*),$*)

str_carrier-utilization:
	$(call measure,utilization,$(wildcard $(LEVEL_DIR_str_carrier)/results/2_floorplan.def),str_carrier)

str_top-channels:
	$(call measure,channels,$(call latest_def,str_top),str_top)

# D0 has an outline of its own.
str_carrier_d0-utilization:
	$(call measure,utilization,$(wildcard $(LEVEL_DIR_str_carrier_d0)/results/2_floorplan.def),str_carrier_d0)

str_top_d0-channels:
	$(call measure,channels,$(call latest_def,str_top_d0),str_top_d0)

# Every script must fail on a small layout that misses each limit.
BAD_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           tests/cases/metrics_bad_partition.lef

metrics-bad:
	@for script in slvt_share hold_buffers utilization channels; do \
	  if METRIC_LEFS="$(BAD_LEFS)" METRIC_DEF=tests/cases/metrics_bad.def METRIC_PARTITION=metrics_bad_partition \
	      $(OPENROAD) -no_splash -exit tests/metrics/$$script.tcl 2>&1 | grep '^FIGURE\|^MISS\|PASSED$$\|FAILED$$'; \
	      test $${PIPESTATUS[0]} -eq 0; then \
	    echo "$$script passed the bad layout"; exit 1; \
	  else echo "$$script failed on the bad layout, as it must"; fi; \
	done
