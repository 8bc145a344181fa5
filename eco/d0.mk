# REVISION D0 SOURCES
# C0's patched copy with D0's own patch on top, in a copy of its own under the build folder, so that the
# frozen sources and C0's copy stay as released. Without a D0 patch the copy is C0's. The model writes the
# cases again, and the design descriptions of both levels name the copy's files and the grade's period.
D0_DIR := $(BUILD)/d0
D0_PATCH := $(wildcard eco/d0.patch)
D0_PERIOD := 0.666

.PHONY: d0-source
d0-source: c0-source
	@mkdir -p $(D0_DIR)
	@cat $(C0_DIR)/stamp $(D0_PATCH) eco/d0_design.py eco/d0.mk | sha256sum | cut -d' ' -f1 > $(D0_DIR)/stamp.new
	@if ! cmp -s $(D0_DIR)/stamp.new $(D0_DIR)/stamp; then \
	  echo "copy of revision D0 in $(D0_DIR)"; \
	  rm -rf $(D0_DIR)/src && cp -r $(C0_DIR)/src $(D0_DIR)/src && \
	  $(if $(D0_PATCH),patch -s -d $(D0_DIR)/src -p1 < $(D0_PATCH) &&) \
	  (cd $(D0_DIR)/src/model && $(PYTHON) gen_cases.py > ../../cases.log 2>&1) || { tail -20 $(D0_DIR)/cases.log; exit 1; }; \
	  $(PYTHON) eco/d0_design.py designs/str_carrier.json $(D0_DIR)/src flow/str_carrier_d0/config.mk $(D0_PERIOD) \
	    $(D0_DIR)/str_carrier_d0.json constraints/str_carrier_func_d0.sdc constraints/str_carrier_shift_d0.sdc && \
	  $(PYTHON) eco/d0_design.py design.json $(D0_DIR)/src flow/str_top_d0/config.mk $(D0_PERIOD) \
	    $(D0_DIR)/str_top_d0.json constraints/str_top_func_d0.sdc constraints/str_top_shift_d0.sdc && \
	  mv $(D0_DIR)/stamp.new $(D0_DIR)/stamp; \
	else rm $(D0_DIR)/stamp.new; fi

# MODEL AND LATENCY OF REVISION D0
# The copy's own model checks and the latency test on the copy's RTL, with the loop budgets of the grade
# (timing loop at most 20 cycles, LMS loop at most 10).
.PHONY: d0-model-check d0-latency d0-bench
D0_ROOT := $(CURDIR)/$(D0_DIR)

d0-model-check: d0-source
	cd $(D0_DIR)/src && $(PYTHON) model/check.py

d0-latency: d0-source
	$(MAKE) --no-print-directory -C $(D0_DIR)/src -f tests/latency/latency.mk BUILD=$(D0_ROOT) THREADS=$(THREADS)

# SIGN-OFF CHECKS OF THE D0 SOURCES
# The released testbench on D0's RTL at 666 ps, at both levels.
d0-bench: d0-source
	status=0; \
	for level in str_carrier_d0 str_top_d0; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/$$level.bench \
	    || status=1; \
	done; \
	exit $$status

# LAYOUT OF REVISION D0
# The partition's views for the top are timed on sign-off's own extraction of the routed partition, so
# that the top's layout, its sign-off and flat timing read the same partition. The kit has one set of
# extraction rules, so the slow corner's file stands for all three. The views are written again when that
# extraction changes.
.PHONY: flow-d0 d0-carrier-views
D0_CARRIER_EXTRACTION := $(BUILD)/handoff_extraction/str_carrier_d0/parasitics/SS.spef
D0_VIEWS := $(BUILD)/str_carrier_d0/views
# The partition's first full pass was built at 8 threads, the top at the usual 6.
D0_CARRIER_THREADS := 8

d0-carrier-views: d0-source
	$(MAKE) --no-print-directory str_carrier_d0-finish FLOW_THREADS=$(D0_CARRIER_THREADS)
	$(MAKE) --no-print-directory str_carrier_d0-handoff-extraction
	@sum=$$(sha256sum < $(D0_CARRIER_EXTRACTION) | cut -c1-64); \
	  test "$$sum" = "$$(cat $(D0_VIEWS)/extraction.sha256 2>/dev/null)" || rm -rf $(D0_VIEWS)
	$(MAKE) --no-print-directory str_carrier_d0-views FLOW_VIEW_SPEF=$(abspath $(D0_CARRIER_EXTRACTION))
	@sha256sum < $(D0_CARRIER_EXTRACTION) | cut -c1-64 > $(D0_VIEWS)/extraction.sha256

flow-d0: d0-source
	$(MAKE) str_carrier_d0-finish str_carrier_d0-report-final FLOW_THREADS=$(D0_CARRIER_THREADS)
	$(MAKE) d0-carrier-views str_top_d0-finish str_top_d0-report-final

# The constraint-target check must fail D0's files when it is asked for the base's period.
.PHONY: d0-targets-bad
d0-targets-bad:
	@if $(MAKE) --no-print-directory b0-targets TARGET_REVISION=d0 B0_PERIODS_d0_func=clk:709 > $(BUILD)/d0_targets_bad.log 2>&1; then \
	  echo "the target check passed D0's files against a 709 ps period"; exit 1; fi
	@test $$(grep -c '^MISS: .* clock clk period 666.0 ps, 709 ps wanted' $(BUILD)/d0_targets_bad.log) -eq 4 \
	  && test $$(grep -c '^MISS' $(BUILD)/d0_targets_bad.log) -eq 4 \
	  || { grep '^MISS\|FAILED' $(BUILD)/d0_targets_bad.log; echo "the check did not miss on the period alone"; exit 1; }
	@echo "the target check fails D0's files against a 709 ps period, as it must"

# SIGN-OFF OF REVISION D0
# Both levels one after the other, as make signoff runs them, then D0's constraint targets, flat timing,
# clock skew and the IR sum on what sign-off extracted, and the SRAM risk figures. The top's run needs a
# passing partition run, so a failing level stops the target.
.PHONY: signoff-d0
signoff-d0: flow-d0
	for level in str_carrier_d0 str_top_d0; do \
	  env -u FLOW_TEST_PORTS $(PYTHON) tests/resources/peak_memory.py --out $(BUILD)/signoff_$$level.memory -- \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) > $(BUILD)/signoff_$$level.log 2>&1; status=$$?; \
	  echo "$$level: $$(tail -1 $(BUILD)/signoff_$$level.log)"; echo "  $$(cat $(BUILD)/signoff_$$level.memory)"; \
	  test $$status -eq 0 || exit 1; \
	done
	$(MAKE) --no-print-directory b0-targets TARGET_REVISION=d0
	$(MAKE) --no-print-directory flat-timing clock-skew ir-sum FLAT_FROM=signoff FLAT_REVISION=d0
	$(MAKE) --no-print-directory sram-risk FLAT_FROM=signoff FLAT_REVISION=d0

# HAND-OFF OF D0
# Both D0 levels' views, the top's checked against flat timing of the handed-off netlists and extraction,
# with a manifest of their own that the release run's copy in runs/ is checked against.
.PHONY: handoff-d0 handoff-manifest-d0
handoff-d0: flow-d0
	$(MAKE) --no-print-directory str_carrier_d0-handoff
	$(MAKE) --no-print-directory str_top_d0-handoff
	$(MAKE) --no-print-directory view-check FLAT_FROM=handoff FLAT_REVISION=d0
	cd $(BUILD)/handoff && find str_carrier_d0 str_top_d0 -type f ! -path '*/logs/*' | LC_ALL=C sort \
	  | xargs sha256sum > MANIFEST_d0.sha256
	@echo "$$(wc -l < $(BUILD)/handoff/MANIFEST_d0.sha256) files in $(BUILD)/handoff/MANIFEST_d0.sha256"

handoff-manifest-d0:
	$(MAKE) --no-print-directory handoff-manifest HANDOFF_MANIFEST=runs/handoff_manifest_d0.sha256 \
	  HANDOFF_LIST=MANIFEST_d0.sha256
