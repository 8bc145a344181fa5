# Herbertia-STR build. `make` rebuilds every result from the committed files; `make ci` is the check that
# runs on every landing; `make signoff` is the full sign-off of every level of every revision.

PYTHON ?= /usr/bin/python3
THREADS ?= 4
# The layout runs at a fixed thread count, at which its results repeat exactly: the signed-off layouts were
# built at 6, D0's partition at 8 (eco/d0.mk).
FLOW_THREADS ?= 6
BUILD := build
LEVELS := str_carrier str_top
REVISIONS := a0 b0 c0
SIGNOFF_LEVELS := $(LEVELS) $(addsuffix _b0,$(LEVELS)) $(addsuffix _c0,$(LEVELS)) $(addsuffix _d0,$(LEVELS))

export FLOW_THREADS

.PHONY: route-check route-check-bad all ci signoff-checks cases flow-b0 flow-c0 handoff handoff-manifest layout-metrics-b0 layout-metrics-c0 layout-metrics-d0 layout-checksums-d0 cases-check model-check unit latency formal bench early flow equivalence floorplan-check \
        picture doc-pictures doc-drop-maps signoff clean layout-metrics
.DEFAULT_GOAL := all
# The level steps of one layout must not run at once, so the targets here run one after another.
.NOTPARALLEL:

all: model-check unit latency formal bench flow flow-b0 flow-c0 c0-checks equivalence floorplan-check early sim-checks \
     layout-metrics frozen-check frozen-check-c0 layout-metrics-b0 layout-metrics-c0 picture handoff \
     d0-model-check d0-latency d0-bench flow-d0 str_carrier_d0-equivalence str_top_d0-equivalence layout-metrics-d0 \
     sim-checks-d0 str_carrier_d0-check floorplan-listed-bad str_top_d0-check str_carrier_d0-early str_top_d0-early \
     reset-crossing reset-crossing-bad

# MODEL AND CASES
cases:
	cd model && $(PYTHON) gen_cases.py

model-check:
	$(PYTHON) model/check.py

# UNIT AND LATENCY TESTS
UNITS := $(patsubst tests/unit/%/files.f,%,$(wildcard tests/unit/*/files.f))

unit: $(addprefix unit-,$(UNITS))

unit-%:
	@mkdir -p $(BUILD)/unit/$*
	verilator --binary --timing -Wno-fatal -j $(THREADS) -f tests/unit/$*/files.f \
	  --top-module $*_tb --Mdir $(BUILD)/unit/$* -o sim > $(BUILD)/unit/$*/build.log 2>&1 \
	  || (tail -30 $(BUILD)/unit/$*/build.log; exit 1)
	$(BUILD)/unit/$*/sim

latency:
	$(MAKE) -f tests/latency/latency.mk BUILD=$(BUILD) THREADS=$(THREADS)

# PROOFS
# The elastic buffer's fetch rule, by induction over any inputs after reset.
formal:
	@mkdir -p $(BUILD)/formal
	sby -f -d $(BUILD)/formal/str_elastic tests/unit/str_elastic/str_elastic_formal.sby

# SIGN-OFF CHECKS OF THE SOURCES
bench:
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$$level.bench \
	    || status=1; \
	done; \
	exit $$status

# LAYOUT
include tools/flow.mk
include eco/c0.mk
include eco/d0.mk

flow: str_carrier-finish str_carrier-report-final str_carrier-views str_top-finish str_top-report-final

# Revision B0: the timing ECO of each level on A0's routed database, the top with B0's partition.
flow-b0: flow
	$(MAKE) str_carrier_b0-finish str_carrier_b0-report-final str_carrier_b0-views str_top_b0-finish \
	  str_top_b0-report-final

# Revision C0: the functional ECO of the tap centroid on B0's routed partition, built from the patched copy
# of the sources, and B0's top timed with the C0 partition and taken on where it meets its constraints.
flow-c0: flow-b0 c0-source
	$(MAKE) str_carrier_c0-finish str_carrier_c0-report-final str_carrier_c0-views str_top_c0-finish \
	  str_top_c0-report-final

# The patched copy's model, unit, latency and bench checks
.PHONY: c0-checks
c0-checks: c0-model-check c0-unit c0-bench

# HAND-OFF VIEWS
# Each level of each revision, with a checksum manifest of the whole set, and the top's Liberty views of
# both revisions timed against flat timing of the handed-off netlists and extraction. The release run's
# manifest is kept in runs/.
HANDOFF_LEVELS := $(foreach level,$(LEVELS),$(level) $(level)_b0 $(level)_c0)

handoff: flow flow-b0 flow-c0
	for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory $$level-handoff || exit 1; done
	$(MAKE) --no-print-directory str_carrier-handoff-check-bad
	$(MAKE) --no-print-directory view-check FLAT_FROM=handoff
	$(MAKE) --no-print-directory view-check FLAT_FROM=handoff FLAT_REVISION=b0
	$(MAKE) --no-print-directory view-check FLAT_FROM=handoff FLAT_REVISION=c0
	$(MAKE) --no-print-directory view-check-bad FLAT_FROM=handoff
	cd $(BUILD)/handoff && find $(HANDOFF_LEVELS) -type f ! -path '*/logs/*' | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "$$(wc -l < $(BUILD)/handoff/MANIFEST.sha256) files in $(BUILD)/handoff/MANIFEST.sha256"

# A rebuild's hand-off must match the release run's manifest in every file, and hold no file that it lacks.
HANDOFF_MANIFEST ?= runs/handoff_manifest.sha256
HANDOFF_LIST ?= MANIFEST.sha256

handoff-manifest:
	cd $(BUILD)/handoff && sha256sum --strict -c $(CURDIR)/$(HANDOFF_MANIFEST) > manifest_check.log 2>&1; \
	  status=$$?; grep -v ': OK$$' manifest_check.log; echo "$$(grep -c ': OK$$' manifest_check.log) files match"; \
	  test $$status -eq 0
	cmp -s <(cut -c67- $(BUILD)/handoff/$(HANDOFF_LIST)) <(cut -c67- $(HANDOFF_MANIFEST)) \
	  || { echo "the hand-off and the manifest list different files"; exit 1; }

# The released layouts of A0, B0 and C0 must rebuild byte for byte: their DEFs against the checksums of
# the release run (runs/layout_checksums.sha256).
.PHONY: layout-checksums
layout-checksums:
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/layout_checksums.sha256

# D0's closed layouts, the ones that were signed off.
layout-checksums-d0:
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/runs/layout_checksums_d0.sha256

# The router's DRC report and the routed timing at SS and FF, against what signoff/pending and the own
# checks' tests/pending list.
route-check: $(addprefix route-check-,$(LEVELS)) route-check-bad

$(addprefix route-check-,$(LEVELS) $(addsuffix _d0,$(LEVELS))): route-check-%:
	$(PYTHON) tests/layout/route_check.py $* $(BUILD)/$*/reports signoff/pending tests/pending

route-check-bad:
	@if $(PYTHON) tests/layout/route_check.py bad_level tests/cases/route_bad/reports tests/cases/route_bad/pending \
	  > $(BUILD)/route_check_bad.log; then echo "the route check passed a bad layout"; exit 1; fi
	@echo "the route check fails a bad layout"

# OWN CHECKS OF THE LAYOUT
# Each level's latest layout is held to the threshold share and the hold-buffer area, the partition's
# floorplan to its utilization and the top's to its channel widths.
include tools/sim_checks.mk
include tests/metrics/metrics.mk
include tests/checks.mk

layout-metrics: str_carrier-slvt str_carrier-hold str_carrier-utilization str_top-slvt str_top-hold str_top-channels

layout-metrics-b0: str_carrier_b0-slvt str_carrier_b0-hold str_top_b0-slvt str_top_b0-hold

layout-metrics-c0: str_carrier_c0-slvt str_carrier_c0-hold str_top_c0-slvt str_top_c0-hold

layout-metrics-d0: str_carrier_d0-slvt str_carrier_d0-hold str_carrier_d0-utilization str_top_d0-slvt str_top_d0-hold \
                   str_top_d0-channels

equivalence: $(addsuffix -equivalence,$(SIGNOFF_LEVELS))

floorplan-check: $(addsuffix -check,$(LEVELS))

early: $(addsuffix -early,$(LEVELS))

picture: $(addsuffix -picture,$(LEVELS) $(addsuffix _d0,$(LEVELS)))

# The committed pictures are the flow's pictures, reduced for the documents.
doc-pictures: picture
	for level in $(LEVELS) $(addsuffix _d0,$(LEVELS)); do \
	  convert $(BUILD)/$$level/$$level.png -resize 600x -colors 64 doc/pictures/$$level.png || exit 1; \
	done

# Drop maps of the VDD rail from the last sign-off run of each level, against each level's share.
doc-drop-maps:
	$(PYTHON) tests/ir/drop_map.py $(BUILD)/signoff/str_carrier/ir/VDD.voltage.csv 0.7 0.5 1.0 doc/pictures/str_carrier_drop.png
	$(PYTHON) tests/ir/drop_map.py $(BUILD)/signoff/str_top/ir/VDD.voltage.csv 0.7 2.5 2.0 doc/pictures/str_top_drop.png
	$(PYTHON) tests/ir/drop_map.py $(BUILD)/signoff/str_carrier_d0/ir/VDD.voltage.csv 0.7 0.4 1.0 \
	  doc/pictures/str_carrier_d0_drop.png
	$(PYTHON) tests/ir/drop_map.py $(BUILD)/signoff/str_top_d0/ir/VDD.voltage.csv 0.7 2.6 2.0 doc/pictures/str_top_d0_drop.png

# Every revision, each partition ahead of its top, one level at a time: a partition's run holds up to 31 GB
# of resident memory at 7 jobs (runs/resources.rst), so two side by side leave too little of a 48 GB machine.
# Each run's output goes to $(BUILD)/signoff_LEVEL.log, and its time and peak memory to
# $(BUILD)/signoff_LEVEL.memory. The project's own sign-off scripts follow (SIGNOFF_CHECKS), every one of
# them run, and the target fails if one fails. Sign-off reads the constraints as the modes define them, so
# the layout flow's free test controls are taken out of its environment.
SIGNOFF_CORES ?= 7
SIGNOFF_CHECKS := \
  "latency" "c0-unit" "d0-latency" \
  "b0-targets" "b0-targets TARGET_REVISION=c0" "b0-targets TARGET_REVISION=d0" \
  "flat-timing clock-skew ir-sum sram-risk FLAT_FROM=signoff" \
  "flat-timing clock-skew ir-sum sram-risk FLAT_FROM=signoff FLAT_REVISION=b0" \
  "flat-timing clock-skew ir-sum sram-risk FLAT_FROM=signoff FLAT_REVISION=c0" \
  "flat-timing clock-skew ir-sum sram-risk FLAT_FROM=signoff FLAT_REVISION=d0" \
  "sim-checks" "sim-checks-b0" "sim-checks-c0" "sim-checks-d0" \
  "layout-metrics" "layout-metrics-b0" "layout-metrics-c0" "layout-metrics-d0" \
  "frozen-check" "frozen-check-c0" \
  "floorplan-check" "str_carrier_d0-check" "str_top_d0-check" \
  "$(foreach level,$(SIGNOFF_LEVELS),$(level)-floorplan-routed)" \
  "reset-crossing" "reset-crossing-bad"

signoff: flow flow-b0 flow-c0 flow-d0
	for level in $(SIGNOFF_LEVELS); do \
	  env -u FLOW_TEST_PORTS $(PYTHON) tests/resources/peak_memory.py --out $(BUILD)/signoff_$$level.memory -- \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) > $(BUILD)/signoff_$$level.log 2>&1; status=$$?; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff_$$level.log)"; echo "  $$(cat $(BUILD)/signoff_$$level.memory)"; \
	  test $$status -eq 0 || exit 1; \
	done
	$(MAKE) --no-print-directory signoff-checks

# The project's own sign-off scripts on the layouts and sign-off runs in the build folder, each with its
# output in $(BUILD)/signoff_checks/.
.PHONY: signoff-checks
signoff-checks:
	@mkdir -p $(BUILD)/signoff_checks
	@failed=""; number=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  number=$$((number + 1)); log=$(BUILD)/signoff_checks/$$number.log; \
	  $(MAKE) --no-print-directory $$check > $$log 2>&1 && echo "PASS $$check" \
	    || { echo "FAIL $$check (log $$log)"; tail -20 $$log; failed="$$failed; $$check"; }; \
	done; \
	test -z "$$failed" || { echo "own sign-off checks failed: $${failed#; }"; exit 1; }; \
	echo "own sign-off checks passed"

# CONTINUOUS INTEGRATION
ci:
	$(PYTHON) tests/ci.py

clean:
	rm -rf $(BUILD)/*
