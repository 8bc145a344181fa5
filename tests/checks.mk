CHECKS_MK := $(lastword $(MAKEFILE_LIST))
-include tools/checks.mk

SHELL := /bin/bash
FLOW_BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3
CHECK_TIMER ?= openroad
OPENROAD ?= openroad
CHECK_THREADS ?= 4
CHECK_OUT ?= $(FLOW_BUILD)/level_checks
SIGNOFF_OUT ?= $(FLOW_BUILD)/signoff
# The floorplan check takes its listed misses from here, in the flow's steps too.
export FLOW_CHECK_PENDING ?= tests/pending

# LEVELS
# FLAT_REVISION=b0 takes revision B0's layouts, constraints and sign-off runs, and writes beside A0's.
FLAT_TOP ?= str_top
FLAT_PARTITION ?= str_carrier
FLAT_INSTANCES ?= u_carrier0 u_carrier1 u_carrier2 u_carrier3
FLAT_SUFFIX := $(if $(FLAT_REVISION),_$(FLAT_REVISION))
FLAT_TOP_DIR ?= $(FLOW_BUILD)/$(FLAT_TOP)$(FLAT_SUFFIX)
FLAT_PARTITION_DIR ?= $(FLOW_BUILD)/$(FLAT_PARTITION)$(FLAT_SUFFIX)
CHECK_OUT := $(CHECK_OUT)$(FLAT_SUFFIX)

# NETLISTS AND PARASITICS
# By default the flow's final results. FLAT_FROM=signoff takes what the last sign-off run of each level
# wrote, FLAT_FROM=handoff the hand-off views, and each file can be named on its own too.
HANDOFF_OUT ?= $(FLOW_BUILD)/handoff
ifeq ($(FLAT_FROM),handoff)
FLAT_TOP_NETLIST ?= $(HANDOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/$(FLAT_TOP).v
FLAT_PARTITION_NETLIST ?= $(HANDOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/$(FLAT_PARTITION).v
FLAT_TOP_SPEF_slow ?= $(HANDOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/$(FLAT_TOP)_SS.spef
FLAT_TOP_SPEF_fast ?= $(HANDOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/$(FLAT_TOP)_FF.spef
FLAT_PARTITION_SPEF_slow ?= $(HANDOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/$(FLAT_PARTITION)_SS.spef
FLAT_PARTITION_SPEF_fast ?= $(HANDOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/$(FLAT_PARTITION)_FF.spef
else ifeq ($(FLAT_FROM),signoff)
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/layout/final.v
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/parasitics/SS.spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/parasitics/FF.spef
FLAT_PARTITION_SPEF_slow ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/parasitics/SS.spef
FLAT_PARTITION_SPEF_fast ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/parasitics/FF.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/results/6_final.v
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/results/6_final.v
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_DIR)/results/6_final.spef
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_DIR)/results/6_final.spef
FLAT_PARTITION_SPEF_slow ?= $(FLAT_PARTITION_DIR)/results/6_final.spef
FLAT_PARTITION_SPEF_fast ?= $(FLAT_PARTITION_DIR)/results/6_final.spef
endif

# LIBRARIES
# The partition's Liberty files of each corner, and the top's own macros. The partition's abstract views
# are left out, since its netlist stands in their place.
settings_of = $(shell test -f $(1)/settings.env && set -a && . $(1)/settings.env && echo "$$$(2)")
FLAT_LIBS_slow ?= $(call settings_of,$(FLAT_PARTITION_DIR),FLOW_SLOW_LIB_FILES) \
                  $(filter-out %/$(FLAT_PARTITION)$(FLAT_SUFFIX)_slow.lib,$(call settings_of,$(FLAT_TOP_DIR),ADDITIONAL_LIBS))
FLAT_LIBS_fast ?= $(call settings_of,$(FLAT_PARTITION_DIR),FLOW_FAST_LIB_FILES) \
                  $(filter-out %/$(FLAT_PARTITION)$(FLAT_SUFFIX)_slow.lib,$(call settings_of,$(FLAT_TOP_DIR),ADDITIONAL_LIBS))
FLAT_TYPICAL_ONLY ?= fakeregfile_64x64 fakeregfile_128x64

# PORT REGISTER WINDOW
FLAT_PORT_SKEW_PCT ?= 5
FLAT_PORT_SKEW_PS ?= 30
FLAT_PATHS ?= 20

# One session of the timer: script $(1) in mode $(2) at corner $(3). The SDC holds the test controls as
# the mode says, so the layout flow's setting that frees them is taken out.
define flat_session
	@mkdir -p $(CHECK_OUT)/flat/$(2)_$(3)
	@env -u FLOW_TEST_PORTS FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) FLAT_INSTANCES="$(FLAT_INSTANCES)" \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(3)) \
	  FLAT_SDC=constraints/$(FLAT_TOP)_$(2)$(FLAT_SUFFIX).sdc FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(strip $(FLAT_LIBS_$(3)))" \
	  FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" FLAT_OUT=$(CHECK_OUT)/flat/$(2)_$(3) FLAT_PATHS=$(FLAT_PATHS) \
	  FLAT_PORT_SKEW_PCT=$(FLAT_PORT_SKEW_PCT) FLAT_PORT_SKEW_PS=$(FLAT_PORT_SKEW_PS) \
	  $(CHECK_TIMER) -no_splash -threads $(CHECK_THREADS) -exit tests/flat/$(1).tcl \
	  > $(CHECK_OUT)/flat/$(2)_$(3)/$(1).log 2>&1; status=$$?; \
	  grep -v '^read \|^wrote \|^\[INFO\|^\[WARNING\|^generated-by\|^OpenROAD\|^Features\|^This program\|^license' \
	    $(CHECK_OUT)/flat/$(2)_$(3)/$(1).log; \
	  test $$status -eq 0 && grep -q 'PASSED$$' $(CHECK_OUT)/flat/$(2)_$(3)/$(1).log
endef

FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

.PHONY: flat-timing clock-skew flat-bad ir-sum ir-sum-bad floorplan-routed level-checks level-checks-bad

# FLAT TIMING
flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%:
	$(call flat_session,timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# CLOCK LATENCY AND SKEW
clock-skew: $(addprefix clock-skew-,$(FLAT_SESSIONS))

clock-skew-%:
	$(call flat_session,clocks,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# SRAM RISK
# The register file macros have a typical view only. Their paths are timed once more with the macros' delays
# and checks scaled by the kit's spread from its typical corner to SS (setup) and FF (hold), in place of the
# 10% derate of the constraints. The factors are derived in runs/sram_risk.rst. The figures are estimates,
# so a negative slack does not fail the target, but a session that gives no figure does.
SRAM_RISK_LATE ?= 1.45
SRAM_RISK_EARLY ?= 0.75
SRAM_RISK_MODES ?= func shift

.PHONY: sram-risk sram-risk-bad

sram-risk: $(foreach mode,$(SRAM_RISK_MODES),sram-risk-$(mode)-slow sram-risk-$(mode)-fast)

sram-risk-%-slow: export FLAT_SRAM_LATE = $(SRAM_RISK_LATE)
sram-risk-%-fast: export FLAT_SRAM_EARLY = $(SRAM_RISK_EARLY)
sram-risk-%: FLAT_PATHS = 5

sram-risk-%:
	$(call flat_session,srams,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# The small hierarchy of flat-bad holds no macro, so the script can give no figure there and must fail.
sram-risk-bad:
	@mkdir -p $(CHECK_OUT)/flat_bad
	@if env -u FLOW_TEST_PORTS FLAT_TOP=flat_bad_top FLAT_PARTITION=flat_bad_partition \
	    FLAT_INSTANCES="u_part0 u_part1 u_part2 u_part3" \
	    FLAT_TOP_NETLIST=tests/cases/flat_bad_top.v FLAT_TOP_SPEF=tests/cases/flat_bad_top.spef \
	    FLAT_PARTITION_NETLIST=tests/cases/flat_bad_partition.v FLAT_PARTITION_SPEF=tests/cases/flat_bad_partition.spef \
	    FLAT_SDC=tests/cases/flat_bad.sdc FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(BAD_LIBS)" \
	    FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" FLAT_OUT=$(CHECK_OUT)/flat_bad FLAT_PATHS=5 \
	    $(CHECK_TIMER) -no_splash -threads 1 -exit tests/flat/srams.tcl > $(CHECK_OUT)/flat_bad/srams.log 2>&1; then \
	  grep '^MISS\|^FIGURE\|PASSED$$\|FAILED' $(CHECK_OUT)/flat_bad/srams.log; \
	  echo "the SRAM timing passed a hierarchy without macros"; exit 1; \
	fi
	@grep '^MISS\|FAILED' $(CHECK_OUT)/flat_bad/srams.log
	@grep -q '^MISS: 0 macros at the partition level' $(CHECK_OUT)/flat_bad/srams.log || \
	  { echo "the SRAM timing did not run on the bad hierarchy"; exit 1; }
	@echo "the SRAM timing failed on a hierarchy without macros, as it must"

# Both scripts must fail on a small hierarchy whose partitions miss setup, and hold where the top launches
# into them, and whose clock reaches the partitions late.
BAD_LIBS = $(foreach group,INVBUF SEQ SIMPLE AO,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib*))

flat-bad:
	@mkdir -p $(CHECK_OUT)/flat_bad
	@for script in timing clocks; do \
	  if env -u FLOW_TEST_PORTS FLAT_TOP=flat_bad_top FLAT_PARTITION=flat_bad_partition \
	      FLAT_INSTANCES="u_part0 u_part1 u_part2 u_part3" \
	      FLAT_TOP_NETLIST=tests/cases/flat_bad_top.v FLAT_TOP_SPEF=tests/cases/flat_bad_top.spef \
	      FLAT_PARTITION_NETLIST=tests/cases/flat_bad_partition.v FLAT_PARTITION_SPEF=tests/cases/flat_bad_partition.spef \
	      FLAT_SDC=tests/cases/flat_bad.sdc FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(BAD_LIBS)" \
	      FLAT_TYPICAL_ONLY= FLAT_OUT=$(CHECK_OUT)/flat_bad FLAT_PATHS=5 \
	      FLAT_PORT_SKEW_PCT=$(FLAT_PORT_SKEW_PCT) FLAT_PORT_SKEW_PS=$(FLAT_PORT_SKEW_PS) \
	      $(CHECK_TIMER) -no_splash -threads 1 -exit tests/flat/$$script.tcl > $(CHECK_OUT)/flat_bad/$$script.log 2>&1; then \
	    grep '^MISS\|^FIGURE\|PASSED$$\|FAILED' $(CHECK_OUT)/flat_bad/$$script.log; \
	    echo "$$script passed the bad hierarchy"; exit 1; \
	  fi; \
	  grep '^MISS\|FAILED' $(CHECK_OUT)/flat_bad/$$script.log; \
	  if ! grep -q 'FAILED' $(CHECK_OUT)/flat_bad/$$script.log; then \
	    echo "$$script did not run on the bad hierarchy"; exit 1; fi; \
	  echo "$$script failed on the bad hierarchy, as it must"; \
	done

# IR DROP OF BOTH LEVELS
IR_PARTITION_REPORT ?= $(SIGNOFF_OUT)/$(FLAT_PARTITION)$(FLAT_SUFFIX)/report.json
IR_TOP_REPORT ?= $(SIGNOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/report.json
IR_LIMIT_PCT ?= 3

ir-sum:
	$(PYTHON) tests/ir/ir_sum.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT) --limit $(IR_LIMIT_PCT)

ir-sum-bad:
	@if $(PYTHON) tests/ir/ir_sum.py --partition tests/cases/ir_bad_$(FLAT_PARTITION).json \
	    --top tests/cases/ir_bad_$(FLAT_TOP).json --limit $(IR_LIMIT_PCT); then \
	  echo "the drop sum passed the bad reports"; exit 1; fi
	@echo "the drop sum failed on the bad reports, as it must"

# FLOORPLAN CHECK OF THE ROUTED LEVELS
# The placed check runs with the flow; this one reads the final DEF, whose signal wires it also holds to
# the level's top layer.
floorplan-routed: $(addsuffix -floorplan-routed,$(FLAT_PARTITION) $(FLAT_TOP))

%-floorplan-routed:
	@test -f $(FLOW_BUILD)/$*/settings.env || { echo "no layout settings in $(FLOW_BUILD)/$*"; exit 1; }
	@test -f $(FLOW_BUILD)/$*/results/6_final.def || { echo "no routed DEF of $*"; exit 1; }
	@set -a && . $(FLOW_BUILD)/$*/settings.env && set +a && FLOW_DEF=$(FLOW_BUILD)/$*/results/6_final.def \
	  FLOW_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" FLOW_LEVEL=$* \
	  $(OPENROAD) -no_splash -exit tests/floorplan/check.tcl \
	  2>&1 | grep '^ok\|^MISS\|^LISTED\|^  \|PASSED$$\|FAILED'; test $${PIPESTATUS[0]} -eq 0

# A listed miss covers its own line alone. The D0 partition's placement with an input macro turned must
# fail on the macro, with its utilization still listed.
LISTED_BAD_LEVEL ?= str_carrier_d0

.PHONY: floorplan-listed-bad
floorplan-listed-bad:
	@test -f $(FLOW_BUILD)/$(LISTED_BAD_LEVEL)/results/3_place.def || { echo "no placed DEF of $(LISTED_BAD_LEVEL)"; exit 1; }
	@mkdir -p $(CHECK_OUT)/listed_bad
	@sed '0,/fakeregfile_64x64 + FIXED \(.*\) FN ;/s//fakeregfile_64x64 + FIXED \1 N ;/' \
	  $(FLOW_BUILD)/$(LISTED_BAD_LEVEL)/results/3_place.def > $(CHECK_OUT)/listed_bad/turned.def
	@set -a && . $(FLOW_BUILD)/$(LISTED_BAD_LEVEL)/settings.env && set +a && FLOW_DEF=$(CHECK_OUT)/listed_bad/turned.def \
	  FLOW_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" FLOW_LEVEL=$(LISTED_BAD_LEVEL) \
	  $(OPENROAD) -no_splash -exit tests/floorplan/check.tcl > $(CHECK_OUT)/listed_bad/check.log 2>&1; status=$$?; \
	  log=$(CHECK_OUT)/listed_bad/check.log; grep '^MISS\|^LISTED\|PASSED$$\|FAILED' $$log; \
	  test $$status -eq 1 && test $$(grep -c '^MISS' $$log) -eq 1 && grep -q '^MISS: macro .* not mirrored' $$log \
	    && grep -q '^LISTED: placed utilization' $$log \
	    || { echo "the floorplan check did not fail the turned macro beside the listed miss"; exit 1; }
	@echo "the floorplan check fails a turned macro beside the listed utilization, as it must"

# FROZEN PLACEMENT OF THE ECO
# Each level's B0 layout against A0's: macros, partitions and port registers keep their master, place and
# orientation, and at most FROZEN_MOVED_PCT of A0's instances move (fill, decap, tap cells and macros aside).
FROZEN_CONTROL_PORTS ?= rst_n reg_rst_n scan_en test_mode scan_in*
FROZEN_MOVED_PCT ?= 2.0

.PHONY: frozen-check frozen-check-bad

frozen-check: $(addprefix frozen-check-,$(FLAT_PARTITION) $(FLAT_TOP))

frozen-check-%:
	@test -f $(FLOW_BUILD)/$*/settings.env || { echo "no layout settings in $(FLOW_BUILD)/$*"; exit 1; }
	@set -a && . $(FLOW_BUILD)/$*/settings.env && set +a && \
	  $(PYTHON) tests/layout/frozen_check.py --start $(FLOW_BUILD)/$*/results/6_final.def \
	    --final $(FLOW_BUILD)/$*_b0/results/6_final.def --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	    --control-port $(foreach port,$(FROZEN_CONTROL_PORTS),'$(port)') --max-moved-pct $(FROZEN_MOVED_PCT)

# Revision C0 against B0, the start of its ECO. The C0 top takes no ECO, so its DEF must be B0's byte for
# byte; the bad case compares B0's top with A0's, which B0's ECO changed.
.PHONY: frozen-check-c0 c0-top-unchanged c0-top-unchanged-bad

frozen-check-c0: $(addprefix frozen-check-c0-,$(FLAT_PARTITION) $(FLAT_TOP)) c0-top-unchanged c0-top-unchanged-bad

c0-top-unchanged:
	@cmp $(FLOW_BUILD)/$(FLAT_TOP)_b0/results/6_final.def $(FLOW_BUILD)/$(FLAT_TOP)_c0/results/6_final.def \
	  && echo "$(FLAT_TOP)_c0: the DEF is B0's byte for byte"

c0-top-unchanged-bad:
	@if cmp -s $(FLOW_BUILD)/$(FLAT_TOP)/results/6_final.def $(FLOW_BUILD)/$(FLAT_TOP)_b0/results/6_final.def; then \
	  echo "the comparison found A0's top equal to B0's"; exit 1; fi
	@echo "the comparison tells A0's top from B0's, as it must"

frozen-check-c0-%:
	@test -f $(FLOW_BUILD)/$*_c0/settings.env || { echo "no layout settings in $(FLOW_BUILD)/$*_c0"; exit 1; }
	@set -a && . $(FLOW_BUILD)/$*_c0/settings.env && set +a && \
	  $(PYTHON) tests/layout/frozen_check.py --start $(FLOW_BUILD)/$*_b0/results/6_final.def \
	    --final $(FLOW_BUILD)/$*_c0/results/6_final.def --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS \
	    --control-port $(foreach port,$(FROZEN_CONTROL_PORTS),'$(port)') --max-moved-pct $(FROZEN_MOVED_PCT)

# The bad case moves the SRAM, resizes the input port register, moves 2 of its 11 cells and removes a spare
# buffer. It must pass against itself and fail with a miss for each change.
FROZEN_BAD = tests/cases/frozen_bad
FROZEN_BAD_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
                  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeregfile_64x64.lef)

frozen-check-bad:
	@mkdir -p $(CHECK_OUT)/frozen_bad
	@$(PYTHON) tests/layout/frozen_check.py --start $(FROZEN_BAD)/start.def --final $(FROZEN_BAD)/start.def \
	  --lef $(FROZEN_BAD_LEFS) --control-port rst_n > $(CHECK_OUT)/frozen_bad/same.log || \
	  { cat $(CHECK_OUT)/frozen_bad/same.log; echo "the frozen check failed the bad case against itself"; exit 1; }
	@$(PYTHON) tests/layout/frozen_check.py --start $(FROZEN_BAD)/start.def --final $(FROZEN_BAD)/final.def \
	  --lef $(FROZEN_BAD_LEFS) --control-port rst_n > $(CHECK_OUT)/frozen_bad/final.log; status=$$?; \
	  grep '^MISS\|^ERROR\|PASSED$$\|FAILED$$' $(CHECK_OUT)/frozen_bad/final.log; \
	  if [ $$status -ne 1 ]; then echo "the frozen check did not fail on the bad case with a miss"; exit 1; fi; \
	  for miss in 'macro u_ram:' 'port register in_reg ' 'moved share'; do \
	    grep -q "^MISS $$miss" $(CHECK_OUT)/frozen_bad/final.log || { echo "no miss for $$miss"; exit 1; }; \
	  done
	@echo "the frozen check failed on the bad case, as it must"

# B0 TARGETS
# Revision B0 holds its tighter hold uncertainty and transition limit only as overrides in its own
# constraints, while the sign-off limits keep A0's, so each B0 constraint file is read back as the timer
# holds it, for each level, mode and corner.
# The reliability review of the B0 stepping raises hold uncertainty from 5 ps to this
B0_HOLD_UNCERTAINTY_PS ?= 10
# The same review cuts max transition on data nets from 150 ps to this
B0_MAX_TRANSITION_PS ?= 100
B0_MODES ?= func shift
# Revision C0 keeps B0's constraints, and TARGET_REVISION=c0 holds its own files to the same targets.
# Revision D0 keeps them too (TARGET_REVISION=d0), with the grade's core clock period in the functional mode.
TARGET_REVISION ?= b0
B0_PERIODS_d0_func ?= clk:666
B0_CLOCKS_$(FLAT_PARTITION) ?= clk
B0_CLOCKS_$(FLAT_TOP) ?= clk reg_clk
B0_OUT = $(CHECK_OUT)/$(TARGET_REVISION)_targets
B0_VIEWS = $(FLOW_BUILD)/$(FLAT_PARTITION)_$(TARGET_REVISION)/views

# The top's settings name the partition's views by the path of the build that wrote them, so the views are
# taken from this build folder.
B0_LIBRARIES_slow = FLOW_SLOW_LIB_FILES
B0_LIBRARIES_fast = FLOW_FAST_LIB_FILES
b0_is_top = $(filter $(FLAT_TOP),$(1))
b0_libs = $(filter-out %/$(FLAT_PARTITION)_$(TARGET_REVISION)_$(2).lib,$(call settings_of,$(FLOW_BUILD)/$(1)_$(TARGET_REVISION),$(B0_LIBRARIES_$(2)))) \
          $(if $(call b0_is_top,$(1)),$(B0_VIEWS)/$(FLAT_PARTITION)_$(TARGET_REVISION)_$(2).lib)
b0_lefs = $(foreach name,TECH_LEF SC_LEF ADDITIONAL_LEFS, \
            $(filter-out %/$(FLAT_PARTITION)_$(TARGET_REVISION).lef,$(call settings_of,$(FLOW_BUILD)/$(1)_$(TARGET_REVISION),$(name)))) \
          $(if $(call b0_is_top,$(1)),$(B0_VIEWS)/$(FLAT_PARTITION)_$(TARGET_REVISION).lef)

# One session: level $(1), mode $(2), corner $(3), constraints $(4), output name $(5). A shell command that
# fails when the session does not pass.
b0_session = { env -u FLOW_TEST_PORTS B0_LEVEL=$(1)_$(TARGET_REVISION) B0_TOP=$(1) B0_MODE=$(2) B0_CORNER=$(3) B0_SDC=$(4) \
	  B0_NETLIST=$(FLOW_BUILD)/$(1)_$(TARGET_REVISION)/results/6_final.v B0_LIBS="$(strip $(call b0_libs,$(1),$(3)))" \
	  B0_LEFS="$(strip $(call b0_lefs,$(1)))" B0_CLOCKS="$(B0_CLOCKS_$(1))" B0_WRITTEN=$(B0_OUT)/$(5)_written.sdc \
	  B0_HOLD_UNCERTAINTY_PS=$(B0_HOLD_UNCERTAINTY_PS) B0_MAX_TRANSITION_PS=$(B0_MAX_TRANSITION_PS) \
	  B0_PERIODS="$(B0_PERIODS_$(TARGET_REVISION)_$(2))" \
	  $(OPENROAD) -no_splash -exit tests/constraints/b0_targets.tcl > $(B0_OUT)/$(5).log 2>&1; status=$$?; \
	  grep '^ok\|^MISS\|^note' $(B0_OUT)/$(5).log; \
	  if [ $$status -ne 0 ] && ! grep -q 'FAILED: ' $(B0_OUT)/$(5).log; then \
	    tail -3 $(B0_OUT)/$(5).log; echo "$(1)_$(TARGET_REVISION) $(2) $(3): the session stopped with status $$status"; fi; \
	  test $$status -eq 0 && grep -q 'B0 TARGETS PASSED$$' $(B0_OUT)/$(5).log; }

.PHONY: b0-targets b0-targets-bad

# The four sessions of a level run side by side, in about 0.7 GB each.
B0_SESSIONS = $(foreach mode,$(B0_MODES),$(foreach corner,slow fast,$(1)_$(TARGET_REVISION)_$(mode)_$(corner)))

b0-targets:
	@mkdir -p $(B0_OUT) && rm -f $(B0_OUT)/*.out $(B0_OUT)/*.status
	@$(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(foreach mode,$(B0_MODES),$(foreach corner,slow fast, \
	  { $(call b0_session,$(level),$(mode),$(corner),constraints/$(level)_$(mode)_$(TARGET_REVISION).sdc,$(level)_$(TARGET_REVISION)_$(mode)_$(corner)) \
	    > $(B0_OUT)/$(level)_$(TARGET_REVISION)_$(mode)_$(corner).out; echo $$? > $(B0_OUT)/$(level)_$(TARGET_REVISION)_$(mode)_$(corner).status; } &)) \
	  wait;)
	@failed=0; sessions=0; \
	for name in $(foreach level,$(FLAT_PARTITION) $(FLAT_TOP),$(call B0_SESSIONS,$(level))); do \
	  sessions=$$((sessions + 1)); cat $(B0_OUT)/$$name.out; \
	  test "$$(cat $(B0_OUT)/$$name.status)" = 0 || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "B0 TARGETS FAILED: $$failed of $$sessions sessions"; exit 1; fi; \
	echo "B0 TARGETS PASSED: $$sessions sessions"

# Two bad copies of the top's functional B0 constraints, made here at run time: one without the hold
# uncertainty override, and one with the transition override moved ahead of the A0 file, which then sets
# it back. The check must fail each on that item alone.
B0_BAD_SDC = constraints/$(FLAT_TOP)_func_b0.sdc
B0_BAD = $(B0_OUT)/bad

b0-targets-bad:
	@mkdir -p $(B0_BAD)
	@grep -v '^set_clock_uncertainty -hold' $(B0_BAD_SDC) > $(B0_BAD)/removed.sdc
	@{ grep '^set_max_transition' $(B0_BAD_SDC); grep -v '^set_max_transition' $(B0_BAD_SDC); } > $(B0_BAD)/moved.sdc
	@test $$(diff $(B0_BAD_SDC) $(B0_BAD)/removed.sdc | grep -c '^<') -eq 1 || \
	  { echo "the hold uncertainty override of $(B0_BAD_SDC) was not found once"; exit 1; }
	@test $$(grep -c '^set_max_transition' $(B0_BAD)/moved.sdc) -eq 1 && head -1 $(B0_BAD)/moved.sdc | grep -q '^set_max_transition' || \
	  { echo "the transition override of $(B0_BAD_SDC) was not moved ahead of the source line"; exit 1; }
	@for copy in removed moved; do \
	  if [ $$copy = removed ]; then missed='clock clk hold\|clock reg_clk hold'; kept='max transition'; \
	  else missed='design max transition'; kept='hold uncertainty'; fi; \
	  if $(call b0_session,$(FLAT_TOP),func,slow,$(B0_BAD)/$${copy}.sdc,bad/$${copy}); then \
	    echo "the check passed the copy with the override $$copy"; exit 1; fi; \
	  grep -q 'B0 TARGETS FAILED' $(B0_OUT)/bad/$$copy.log || { echo "the check did not run on the copy $$copy"; exit 1; }; \
	  test $$(grep -c "^MISS: .*\($$missed\)" $(B0_OUT)/bad/$$copy.log) -eq $$(echo "$$missed" | tr '|' '\n' | wc -l) || \
	    { echo "the copy with the override $$copy did not miss on $$missed"; exit 1; }; \
	  ! grep -q "^MISS: .*$$kept" $(B0_OUT)/bad/$$copy.log || { echo "the copy $$copy also missed on $$kept"; exit 1; }; \
	  test $$(grep -c '^MISS' $(B0_OUT)/bad/$$copy.log) -eq $$(grep -c "^MISS: .*\($$missed\)" $(B0_OUT)/bad/$$copy.log) || \
	    { echo "the copy $$copy missed on other items too"; exit 1; }; \
	  echo "the check failed on the copy with the override $$copy, as it must"; \
	done

# TOP VIEW AGAINST FLAT TIMING
# The top's Liberty view of each corner, timed in a wrapper, against flat timing of the routed levels on the
# port paths. Each session loads one corner, the flat one first, since the model session compares.
# The hand-off's views with FLAT_FROM=handoff, the flow's otherwise.
ifeq ($(FLAT_FROM),handoff)
FLAT_TOP_VIEW_slow ?= $(HANDOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/$(FLAT_TOP)_SS.lib
FLAT_TOP_VIEW_fast ?= $(HANDOFF_OUT)/$(FLAT_TOP)$(FLAT_SUFFIX)/$(FLAT_TOP)_FF.lib
else
FLAT_TOP_VIEW_slow ?= $(FLAT_TOP_DIR)/views/$(FLAT_TOP)$(FLAT_SUFFIX)_slow.lib
FLAT_TOP_VIEW_fast ?= $(FLAT_TOP_DIR)/views/$(FLAT_TOP)$(FLAT_SUFFIX)_fast.lib
endif
VIEW_TECH_LEF ?= $(call settings_of,$(FLAT_TOP_DIR),TECH_LEF)
VIEW_CLOCK_DRIVER ?= BUFx2_ASAP7_75t_L
VIEW_SETUP_UNCERTAINTY ?= 21
VIEW_HOLD_UNCERTAINTY ?= $(if $(FLAT_REVISION),10,5)
# The model differs from flat timing only by the view's rounding to 0.01 ps and its interpolation between
# load and transition points, about half a picosecond on this top. 2 ps keeps room for that and still
# catches a driving cell on a clock port, which adds 12 ps or more at SS.
VIEW_TOLERANCE_PS ?= 2

# One session: $(1) flat or model, $(2) the corner, $(3) the view, $(4) the folder of both sessions.
define view_session
	@mkdir -p $(4)
	@env -u FLOW_TEST_PORTS VIEW_SESSION=$(1) VIEW_LIBRARY=$(3) VIEW_FLAT_SLACKS=$(4)/flat.slacks \
	  VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_CLOCK_DRIVER=$(VIEW_CLOCK_DRIVER) \
	  VIEW_SETUP_UNCERTAINTY=$(VIEW_SETUP_UNCERTAINTY) VIEW_HOLD_UNCERTAINTY=$(VIEW_HOLD_UNCERTAINTY) \
	  VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) FLAT_TOP=$(FLAT_TOP) FLAT_PARTITION=$(FLAT_PARTITION) \
	  FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$(2)) \
	  FLAT_MODE=ports FLAT_CORNER=$(2) FLAT_LIBS="$(strip $(FLAT_LIBS_$(2)))" FLAT_TYPICAL_ONLY="$(FLAT_TYPICAL_ONLY)" \
	  FLAT_OUT=$(4) /usr/bin/time -f '$(1) session: %e s, %M kB' \
	  $(CHECK_TIMER) -no_splash -threads $(CHECK_THREADS) -exit tests/flat/views.tcl > $(4)/$(1).log 2>&1; status=$$?; \
	  grep -v '^read \|^wrote \|^\[INFO\|^\[WARNING\|^generated-by\|^OpenROAD\|^Features\|^This program\|^license' \
	    $(4)/$(1).log; \
	  test $$status -eq 0 && grep -q 'PASSED$$' $(4)/$(1).log
endef

.PHONY: view-check view-check-bad view-bad-model

view-check: view-check-slow view-check-fast

view-check-%:
	$(call view_session,flat,$*,,$(CHECK_OUT)/views/$*)
	$(call view_session,model,$*,$(FLAT_TOP_VIEW_$*),$(CHECK_OUT)/views/$*)

$(CHECK_OUT)/views/slow/flat.slacks:
	$(call view_session,flat,slow,,$(CHECK_OUT)/views/slow)

# A copy of the slow view whose setup tables of dec_credit[0] are raised by 10 ps must fail with a miss for
# that port and for no other. It is compared with the flat slacks of the last slow run.
VIEW_BAD_PORT = dec_credit[0]

view-check-bad: $(CHECK_OUT)/views/slow/flat.slacks
	@mkdir -p $(CHECK_OUT)/views_bad
	@cp $(CHECK_OUT)/views/slow/flat.slacks $(CHECK_OUT)/views_bad/flat.slacks
	@awk -v port='$(VIEW_BAD_PORT)' -v shift=10 ' \
	  index($$0, "pin(\"" port "\")") { inside = 1; print; next } \
	  inside && /^ *pin\(/ { inside = 0 } \
	  inside && /timing\(\)/ { setup = 0 } \
	  inside && /timing_type : setup_rising;/ { setup = 1 } \
	  inside && setup && /^ *(values\()?"[-0-9.,]+"/ { \
	    rest = $$0; line = ""; \
	    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	      line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + shift); \
	      rest = substr(rest, RSTART + RLENGTH); \
	    } \
	    $$0 = line rest; changed++ \
	  } \
	  { print } \
	  END { if (changed == 0) exit 1 }' $(FLAT_TOP_VIEW_slow) > $(CHECK_OUT)/views_bad/$(FLAT_TOP)_bad_slow.lib \
	  || { echo "no setup table of $(VIEW_BAD_PORT) in $(FLAT_TOP_VIEW_slow)"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(CHECKS_MK) view-bad-model > /dev/null 2>&1; then \
	  echo "the view check passed the doctored view"; exit 1; fi
	@grep '^MISS\|FAILED' $(CHECK_OUT)/views_bad/model.log
	@grep -qF 'MISS: link $(VIEW_BAD_PORT) setup' $(CHECK_OUT)/views_bad/model.log \
	  || { echo "the view check did not miss $(VIEW_BAD_PORT)"; exit 1; }
	@if grep -E '^MISS: (link|samples|register) ' $(CHECK_OUT)/views_bad/model.log | grep -vqF '$(VIEW_BAD_PORT)'; then \
	  echo "the view check missed other ports than $(VIEW_BAD_PORT)"; exit 1; fi
	@echo "the view check failed on the doctored view, as it must"

view-bad-model:
	$(call view_session,model,slow,$(CHECK_OUT)/views_bad/$(FLAT_TOP)_bad_slow.lib,$(CHECK_OUT)/views_bad)

# ALL
level-checks: flat-timing clock-skew ir-sum floorplan-routed

level-checks-bad: flat-bad sram-risk-bad ir-sum-bad frozen-check-bad

# RESET CROSSINGS
# Each level's final netlist: an asynchronously asserted reset may reach the data inputs and clock-gate
# enables of at most one register of each clock (tests/resets/check.py). The tops hold the eight flops of
# their four reset synchronizers, the partitions none. reset-crossing-bad synthesizes the top from a copy of
# the sources with tests/resets/answer_gate.patch, whose reg_clk copy of the core reset reaches three
# registers, and the check must fail on it for that reason.
RESET_LEVELS ?= str_carrier str_top str_carrier_b0 str_top_b0 str_carrier_c0 str_top_c0 str_carrier_d0 str_top_d0
RESET_BAD := $(CHECK_OUT)/resets/bad
# The Liberty files that a level's synthesis read, taken from its settings when the step runs.
reset_libs = $$(set -a && . $(1)/settings.env && echo $$SYNTH_LIB_FILES $$ADDITIONAL_LIBS)

.PHONY: reset-crossing reset-crossing-bad
reset-crossing: $(addprefix reset-crossing-,$(RESET_LEVELS))

reset-crossing-%:
	@mkdir -p $(CHECK_OUT)/resets
	@$(PYTHON) tests/resets/check.py --netlist $(FLOW_BUILD)/$*/results/6_final.v \
	  --lib $(call reset_libs,$(FLOW_BUILD)/$*) --expect-async $(if $(findstring str_top,$*),8,0) \
	  --report $(CHECK_OUT)/resets/$*.txt > /dev/null; status=$$?; \
	  grep -v '^  asynchronous reset of' $(CHECK_OUT)/resets/$*.txt; test $$status -eq 0

reset-crossing-bad:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)/src
	@cp -r rtl $(RESET_BAD)/src/ && patch -s -d $(RESET_BAD)/src -p1 < tests/resets/answer_gate.patch
	@$(MAKE) --no-print-directory -f tools/flow.mk FLOW_LEVEL=str_top FLOW_BUILD=$(RESET_BAD)/build synth \
	  VERILOG_FILES="$(addprefix $(RESET_BAD)/src/,$(filter rtl/common/% rtl/top/%,$(shell $(PYTHON) flow/common/design_files.py design.json files)))"
	@if $(PYTHON) tests/resets/check.py --netlist $(RESET_BAD)/build/str_top/synth/str_top.v \
	  --lib $(call reset_libs,$(RESET_BAD)/build/str_top) --expect-async 8 > $(RESET_BAD)/check.txt; then \
	  echo "the reset-crossing check passed the top whose core reset reaches three reg_clk registers"; exit 1; fi
	@grep '^FAIL' $(RESET_BAD)/check.txt
	@grep -q '^FAIL: reset .* reaches 3 registers of clock reg_clk' $(RESET_BAD)/check.txt \
	  || { echo "the reset-crossing check failed, but not on the three reg_clk registers"; exit 1; }
	@echo "the reset-crossing check fails on the patched top, as it must"
