SIM_CHECKS_MK := $(lastword $(MAKEFILE_LIST))

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build
CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 2
PYTHON ?= /usr/bin/python3
POPPY ?= poppy
OPENROAD ?= openroad

.PHONY: sim-checks sim-checks-bad xcheck xcheck-two-state xcheck-bad xcheck-two-state-bad scan-str_carrier scan-str_top scan-block scan-bad \
        sim-checks-d0 scan-str_carrier_d0 scan-str_top_d0 scan-block-d0 sim-checks-b0 sim-checks-c0

sim-checks: xcheck xcheck-two-state scan-str_carrier scan-str_top scan-block

sim-checks-d0: scan-str_carrier_d0 scan-str_top_d0 scan-block-d0

sim-checks-b0: scan-str_carrier_b0 scan-str_top_b0 scan-block-b0

sim-checks-c0: scan-str_carrier_c0 scan-str_top_c0 scan-block-c0

sim-checks-bad: xcheck-bad xcheck-two-state-bad scan-bad

# CELL MODELS
# The kit's models are written for RVT alone. Run-time copies give the LVT and SLVT cells the same
# function under their own names.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS := $(foreach vt,L R SL,$(patsubst %.v,$(CHECKS_BUILD)/models/%_$(vt).v,$(notdir $(KIT_MODELS))))

$(CHECKS_BUILD)/models/%_L.v $(CHECKS_BUILD)/models/%_R.v $(CHECKS_BUILD)/models/%_SL.v: \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	@test -n "$(KIT_MODELS)" || { echo "no cell models in $(FLOW_HOME)"; exit 1; }
	@for vt in L R SL; do sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$vt'/g' $< > $(CHECKS_BUILD)/models/$*_$$vt.v; done

# FOUR-STATE CHECK OF THE RTL
# XCHECK_REPLACE swaps one design file for another (ORIGINAL:REPLACEMENT), for the run on a bad input.
XCHECK_DIR ?= $(CHECKS_BUILD)/xcheck
XCHECK_CASE ?= qpsk_1212
XCHECK_CYCLES ?= 4000
XCHECK_CARRIER ?= 0
XCHECK_REPLACE ?=
XCHECK_DESIGN = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_SOURCES = $(if $(XCHECK_REPLACE),$(patsubst $(word 1,$(subst :, ,$(XCHECK_REPLACE))),$(word 2,$(subst :, ,$(XCHECK_REPLACE))),$(XCHECK_DESIGN)),$(XCHECK_DESIGN)) \
                 $(wildcard rtl/models/*.sv) tests/models/ICGx2_ASAP7_75t_L.v tests/xcheck/str_xcheck_tb.sv
XCHECK_RUN = $(POPPY) sim --threads $(CHECKS_THREADS) --top str_xcheck_tb --timescale 1ns/1ps \
             +case=tests/cases/$(XCHECK_CASE) +cycles=$(XCHECK_CYCLES) +carrier=$(XCHECK_CARRIER)

.PHONY: xcheck-sources
xcheck-sources:
	@mkdir -p $(XCHECK_DIR)
	@test -n "$(XCHECK_DESIGN)" || { echo "XCHECK FAILED: design.json lists no files"; exit 1; }
	@for file in $(XCHECK_SOURCES) tests/cases/$(XCHECK_CASE)/cfg.hex tests/cases/$(XCHECK_CASE)/smp.hex; do \
	  test -f $$file || { echo "XCHECK FAILED: $$file is missing"; exit 1; }; done

xcheck: xcheck-sources
	@$(XCHECK_RUN) $(XCHECK_SOURCES) > $(XCHECK_DIR)/four_state.log 2>&1; status=$$?; \
	  grep -v '^$$' $(XCHECK_DIR)/four_state.log | tail -12; \
	  test $$status -eq 0 && grep -q '^XCHECK PASSED' $(XCHECK_DIR)/four_state.log

# The same run with str_top started from random two-state values, once for each seed. Every run must also
# give the four-state run's signature of the data, which only a reset that clears all state behind the
# outputs does. In four states an unknown clock enable during reset makes clock edges, which hides a
# register that the reset never reaches.
XCHECK_SEEDS ?= 1 2 3

xcheck-two-state: xcheck
	@reference=$$(sed -n 's/^FIGURE xcheck_signature //p' $(XCHECK_DIR)/four_state.log); \
	for seed in $(XCHECK_SEEDS); do \
	  $(XCHECK_RUN) --two-state=random:$$seed --two-state-module str_top $(XCHECK_SOURCES) \
	    > $(XCHECK_DIR)/two_state_$$seed.log 2>&1; status=$$?; \
	  echo "random start, seed $$seed"; grep -v '^$$\|^poppy: note' $(XCHECK_DIR)/two_state_$$seed.log | tail -12; \
	  test $$status -eq 0 && grep -q '^XCHECK PASSED' $(XCHECK_DIR)/two_state_$$seed.log || exit 1; \
	  signature=$$(sed -n 's/^FIGURE xcheck_signature //p' $(XCHECK_DIR)/two_state_$$seed.log); \
	  if [ -z "$$signature" ] || [ "$$signature" != "$$reference" ]; then \
	    echo "XCHECK FAILED: seed $$seed gives the signature $$signature, the four-state run $$reference"; exit 1; fi; \
	done

# The check must fail with a reset synchronizer that never passes the reset on.
xcheck-bad:
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) xcheck XCHECK_DIR=$(CHECKS_BUILD)/xcheck_bad \
	    XCHECK_REPLACE=rtl/common/str_reset_sync.sv:tests/cases/xcheck_bad_reset_sync.sv; then \
	  echo "the four-state check passed a design that is never reset"; exit 1; \
	else echo "the four-state check failed on the design that is never reset, as it must"; fi

# The random starts must fail with a clock gate that stays shut during reset.
xcheck-two-state-bad:
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) xcheck-two-state XCHECK_DIR=$(CHECKS_BUILD)/xcheck_bad_gate \
	    XCHECK_REPLACE=rtl/common/str_clock_gate.sv:tests/cases/xcheck_bad_clock_gate.sv; then \
	  echo "the random starts passed a clock gate that stays shut in reset"; exit 1; \
	else echo "the random starts failed on the clock gate that stays shut in reset, as they must"; fi

# SCAN SHIFT SIMULATION
# Every chain of a level's latest layout is shifted through in the shift mode. A routed level is simulated
# from the router's own netlist, a placed one from a netlist written from its latest stage DEF. At the top
# each partition stands as a shell with one flop in each of its chains, so that the top's wiring of the
# partition chains is shifted too; the partition's own chains are checked at its level.
SCAN_CHAINS_str_carrier = clk:0-15
SCAN_CHAINS_str_top = clk:0-63:1 clk:64-70 reg_clk:71
SCAN_SHELLS_str_top = str_carrier
SCAN_STAGES = 2_floorplan 3_place 4_cts 5_route 5_3_fillcell 6_final
LEVEL_DIR_str_carrier ?= $(FLOW_BUILD)/str_carrier
LEVEL_DIR_str_top ?= $(FLOW_BUILD)/str_top

# Revision D0 has layouts of its own with the same chains.
SCAN_CHAINS_str_carrier_d0 = $(SCAN_CHAINS_str_carrier)
SCAN_CHAINS_str_top_d0 = $(SCAN_CHAINS_str_top)
SCAN_SHELLS_str_top_d0 = $(SCAN_SHELLS_str_top)
LEVEL_DIR_str_carrier_d0 ?= $(FLOW_BUILD)/str_carrier_d0
LEVEL_DIR_str_top_d0 ?= $(FLOW_BUILD)/str_top_d0

# Revisions B0 and C0 are ECOs on A0's layouts and keep their chains, so A0's chain listings serve them.
$(foreach revision,b0 c0,$(eval SCAN_CHAINS_str_carrier_$(revision) = $(SCAN_CHAINS_str_carrier)))
$(foreach revision,b0 c0,$(eval SCAN_CHAINS_str_top_$(revision) = $(SCAN_CHAINS_str_top)))
$(foreach revision,b0 c0,$(eval SCAN_SHELLS_str_top_$(revision) = $(SCAN_SHELLS_str_top)))
$(foreach level,str_carrier str_top,$(foreach revision,b0 c0,\
  $(eval LEVEL_DIR_$(level)_$(revision) ?= $(FLOW_BUILD)/$(level)_$(revision))\
  $(eval SCAN_LISTING_$(level)_$(revision) = $(FLOW_BUILD)/$(level)/results/scan_chains.tsv)))

# The DEF of a level: SCAN_DEF_LEVEL where given, else that of the latest stage in the flow's order.
level_def = $(or $(SCAN_DEF_$(1)),$(lastword $(wildcard $(SCAN_STAGES:%=$(LEVEL_DIR_$(1))/results/%.def))))

# The routed netlist of a level, unless a DEF is named: SCAN_ROUTED_LEVEL where given, else 6_final.v.
# The stage DEFs before it are passed on as well, in the flow's order.
level_routed = $(if $(SCAN_DEF_$(1)),,$(or $(SCAN_ROUTED_$(1)),$(wildcard $(LEVEL_DIR_$(1))/results/6_final.v)))
level_placed = $(wildcard $(patsubst %,$(LEVEL_DIR_$(1))/results/%.def,$(filter-out 6_final,$(SCAN_STAGES))))

scan-str_carrier scan-str_top scan-str_carrier_d0 scan-str_top_d0 \
scan-str_carrier_b0 scan-str_top_b0 scan-str_carrier_c0 scan-str_top_c0: scan-%: $(CELL_MODELS)
	@$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-run SCAN_LEVEL=$* SCAN_DEF=$(call level_def,$*) \
	  SCAN_ROUTED=$(call level_routed,$*) SCAN_PLACED="$(call level_placed,$*)" \
	  SCAN_RESULTS=$(LEVEL_DIR_$*)/results SCAN_SETTINGS=$(LEVEL_DIR_$*)/settings.env \
	  $(if $(SCAN_LISTING_$*),SCAN_LISTING=$(SCAN_LISTING_$*)) \
	  SCAN_CHAINS="$(SCAN_CHAINS_$*)" SCAN_SHELLS="$(SCAN_SHELLS_$*)" SCAN_DIR=$(CHECKS_BUILD)/scan/$*

# The whole block: the top with the partition's own layout in each of its four places, so that all 72
# chains are shifted from the block's ports as a tester would.
CARRIER_NETLIST = $(CHECKS_BUILD)/scan/str_carrier/netlist.v

scan-block: scan-str_carrier
	@$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-run SCAN_LEVEL=str_top SCAN_DEF=$(call level_def,str_top) \
	  SCAN_ROUTED=$(call level_routed,str_top) SCAN_PLACED="$(call level_placed,str_top)" \
	  SCAN_RESULTS=$(LEVEL_DIR_str_top)/results SCAN_SETTINGS=$(LEVEL_DIR_str_top)/settings.env \
	  SCAN_CHAINS="clk:0-63:str_carrier clk:64-70 reg_clk:71" SCAN_DIR=$(CHECKS_BUILD)/scan/block \
	  SCAN_BLOCKS="str_carrier=$(CARRIER_NETLIST):$(LEVEL_DIR_str_carrier)/results/scan_chains.tsv" \
	  SCAN_EXTRA=$(CARRIER_NETLIST)

CARRIER_NETLIST_D0 = $(CHECKS_BUILD)/scan/str_carrier_d0/netlist.v

scan-block-d0: scan-str_carrier_d0
	@$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-run SCAN_LEVEL=str_top_d0 SCAN_DEF=$(call level_def,str_top_d0) \
	  SCAN_ROUTED=$(call level_routed,str_top_d0) SCAN_PLACED="$(call level_placed,str_top_d0)" \
	  SCAN_RESULTS=$(LEVEL_DIR_str_top_d0)/results SCAN_SETTINGS=$(LEVEL_DIR_str_top_d0)/settings.env \
	  SCAN_CHAINS="clk:0-63:str_carrier clk:64-70 reg_clk:71" SCAN_DIR=$(CHECKS_BUILD)/scan/block_d0 \
	  SCAN_BLOCKS="str_carrier=$(CARRIER_NETLIST_D0):$(LEVEL_DIR_str_carrier_d0)/results/scan_chains.tsv" \
	  SCAN_EXTRA=$(CARRIER_NETLIST_D0)

# The whole block of revisions B0 and C0, on their own partition and top.
$(foreach revision,b0 c0,$(eval CARRIER_NETLIST_$(revision) = $(CHECKS_BUILD)/scan/str_carrier_$(revision)/netlist.v))

scan-block-b0 scan-block-c0: scan-block-%: scan-str_carrier_%
	@$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-run SCAN_LEVEL=str_top_$* SCAN_DEF=$(call level_def,str_top_$*) \
	  SCAN_ROUTED=$(call level_routed,str_top_$*) SCAN_PLACED="$(call level_placed,str_top_$*)" \
	  SCAN_RESULTS=$(LEVEL_DIR_str_top_$*)/results SCAN_SETTINGS=$(LEVEL_DIR_str_top_$*)/settings.env \
	  SCAN_LISTING=$(SCAN_LISTING_str_top_$*) \
	  SCAN_CHAINS="clk:0-63:str_carrier clk:64-70 reg_clk:71" SCAN_DIR=$(CHECKS_BUILD)/scan/block_$* \
	  SCAN_BLOCKS="str_carrier=$(CARRIER_NETLIST_$*):$(SCAN_LISTING_str_carrier_$*)" \
	  SCAN_EXTRA=$(CARRIER_NETLIST_$*)

SCAN_LISTING ?= $(SCAN_RESULTS)/scan_chains.tsv

# A DEF written after the routed netlist is a later layout of the level, from a flow run again, so the
# routed netlist then gives way to it.
.PHONY: scan-run
scan-run:
	@test -f "$(SCAN_SETTINGS)" || { echo "SCAN SHIFT FAILED: no layout settings $(SCAN_SETTINGS)"; exit 1; }
	@test -n "$(SCAN_DEF)$(SCAN_ROUTED)" || { echo "SCAN SHIFT FAILED: no layout DEF or netlist in $(SCAN_RESULTS)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/netlist.v $(SCAN_DIR)/chains.svh $(SCAN_DIR)/scan_dut.sv
	@routed="$(SCAN_ROUTED)"; def="$(SCAN_DEF)"; \
	if [ -n "$(SCAN_ROUTED)" ]; then \
	  test -f "$(SCAN_ROUTED)" || { echo "SCAN SHIFT FAILED: no routed netlist $(SCAN_ROUTED)"; exit 1; }; \
	  for stage in $(SCAN_PLACED); do \
	    if [ "$$stage" -nt "$(SCAN_ROUTED)" ]; then def=$$stage; routed=; fi; \
	  done; \
	  test -n "$$routed" || echo "$$def is newer than $(SCAN_ROUTED)"; \
	fi; \
	if [ -n "$$routed" ]; then \
	  echo "scan shift of $(SCAN_LEVEL) on the routed netlist $$routed"; \
	  cp "$$routed" $(SCAN_DIR)/netlist.v; \
	else \
	  test -n "$$def" || { echo "SCAN SHIFT FAILED: no layout DEF in $(SCAN_RESULTS)"; exit 1; }; \
	  echo "scan shift of $(SCAN_LEVEL) on $$def"; \
	  set -a && . $(SCAN_SETTINGS) && set +a && \
	  SCAN_LEFS="$$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS" SCAN_DEF=$$def SCAN_NETLIST=$(SCAN_DIR)/netlist.v \
	  $(OPENROAD) -no_splash -exit tests/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; echo "SCAN SHIFT FAILED: no netlist"; exit 1; }; \
	fi
	@set -a && . $(SCAN_SETTINGS) && set +a && \
	  $(PYTHON) tests/scan/chains.py --netlist $(SCAN_DIR)/netlist.v --listing $(SCAN_LISTING) \
	  $(addprefix --chains ,$(SCAN_CHAINS)) $(addprefix --shell ,$(SCAN_SHELLS)) $(addprefix --block ,$(SCAN_BLOCKS)) \
	  $$(for lef in $$ADDITIONAL_LEFS; do echo --lef $$lef; done) --out $(SCAN_DIR)
	@$(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-sim SCAN_DIR=$(SCAN_DIR) \
	  SCAN_NETLIST="$(SCAN_DIR)/netlist.v $(SCAN_EXTRA)" SCAN_DUT=$(SCAN_DIR)/scan_dut.sv

SCAN_TIMEOUT ?= 3600

.PHONY: scan-sim
scan-sim: $(CELL_MODELS)
	@timeout $(SCAN_TIMEOUT) $(POPPY) sim --threads $(CHECKS_THREADS) -nospecify --timescale 1ns/1ps \
	  --top str_scan_tb -I $(SCAN_DIR) $(CELL_MODELS) $(wildcard rtl/models/fakeregfile_*.sv) \
	  $(SCAN_NETLIST) $(SCAN_DUT) tests/scan/str_scan_tb.sv > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v '^$$' $(SCAN_DIR)/sim.log | tail -$(SCAN_SHOW); \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASSED' $(SCAN_DIR)/sim.log

SCAN_SHOW ?= 80

# The check must fail on a small netlist with a broken chain, a chain of the wrong length and a missing one.
scan-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS_BUILD)/scan/bad
	@$(PYTHON) tests/scan/chains.py --netlist tests/cases/scan_bad.v --listing tests/cases/scan_bad_chains.tsv \
	  --chains clk:0-3 --out $(CHECKS_BUILD)/scan/bad
	@if $(MAKE) --no-print-directory -f $(SIM_CHECKS_MK) scan-sim SCAN_DIR=$(CHECKS_BUILD)/scan/bad \
	    SCAN_NETLIST=tests/cases/scan_bad.v SCAN_DUT=$(CHECKS_BUILD)/scan/bad/scan_dut.sv; then \
	  echo "the scan shift passed a netlist with bad chains"; exit 1; \
	else echo "the scan shift failed on the bad chains, as it must"; fi
