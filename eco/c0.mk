# REVISION C0 SOURCES
# The frozen sources with the patch of revision C0 applied, in a copy under the build folder. The patched
# model writes the cases again, and the design descriptions of both levels name the copy's files. The copy
# is made again when the patch or a frozen source changes its content.
C0_DIR := $(BUILD)/c0
C0_TREES := rtl model tb tests/unit tests/models tests/latency designs design.json

.PHONY: c0-source
c0-source:
	@mkdir -p $(C0_DIR)
	@cat eco/c0.patch eco/c0_design.py $$(find $(C0_TREES) -type f ! -path '*/__pycache__/*' | LC_ALL=C sort) \
	  | sha256sum | cut -d' ' -f1 \
	  > $(C0_DIR)/stamp.new
	@if ! cmp -s $(C0_DIR)/stamp.new $(C0_DIR)/stamp; then \
	  echo "patched copy of revision C0 in $(C0_DIR)"; \
	  rm -rf $(C0_DIR)/src && mkdir -p $(C0_DIR)/src/tests && \
	  cp -r rtl model tb designs design.json $(C0_DIR)/src/ && cp -r tests/unit tests/models tests/latency $(C0_DIR)/src/tests/ && \
	  patch -s -d $(C0_DIR)/src -p1 < eco/c0.patch && \
	  (cd $(C0_DIR)/src/model && $(PYTHON) gen_cases.py > ../../cases.log 2>&1) || { tail -20 $(C0_DIR)/cases.log; exit 1; }; \
	  $(PYTHON) eco/c0_design.py designs/str_carrier.json $(C0_DIR)/src flow/str_carrier_c0/config.mk \
	    $(C0_DIR)/str_carrier_c0.json constraints/str_carrier_func_c0.sdc && \
	  $(PYTHON) eco/c0_design.py design.json $(C0_DIR)/src flow/str_top_c0/config.mk \
	    $(C0_DIR)/str_top_c0.json constraints/str_top_func_c0.sdc constraints/str_top_shift_c0.sdc && \
	  mv $(C0_DIR)/stamp.new $(C0_DIR)/stamp; \
	else rm $(C0_DIR)/stamp.new; fi

# MODEL CHECKS OF REVISION C0
# The copy's own model checks, then the settled strobe offset, which C0's model must hold and the frozen
# model must miss. The frozen model's run must fail on the offset itself, and not on lock. With C0's model
# in its place (C0_FROZEN_MODEL=build/c0/src/model) the target must fail.
.PHONY: c0-model-check c0-unit c0-bench
C0_FROZEN_MODEL ?= model

c0-model-check: c0-source
	cd $(C0_DIR)/src && $(PYTHON) model/check.py
	$(PYTHON) eco/check_offset.py $(C0_DIR)/src/model
	@if $(PYTHON) eco/check_offset.py $(C0_FROZEN_MODEL) > $(C0_DIR)/offset_frozen.log 2>&1; then \
	  cat $(C0_DIR)/offset_frozen.log; echo "the offset check passed the frozen model"; exit 1; fi
	@grep -q "offset .* outside the bound" $(C0_DIR)/offset_frozen.log \
	  || { cat $(C0_DIR)/offset_frozen.log; echo "the frozen model failed the offset check for another reason"; exit 1; }
	@echo "frozen model: $$(tail -1 $(C0_DIR)/offset_frozen.log)"

# UNIT AND LATENCY TESTS OF REVISION C0
# Each unit test of the copy whose sources the patch changes or that reads the cases (the centroid's at 4 to
# 8 taps among them), and the latency test, each run from the copy so that the tests that read cases take
# the copy's. The others are the frozen tests on the frozen sources, which make unit runs.
C0_ROOT := $(CURDIR)/$(C0_DIR)

c0-unit: c0-source
	@status=0; \
	for unit in $$(cd $(C0_DIR)/src/tests/unit && ls */files.f | cut -d/ -f1); do \
	  changed=0; \
	  for file in $$(grep -v '^-' $(C0_DIR)/src/tests/unit/$$unit/files.f); do \
	    cmp -s $(C0_DIR)/src/$$file $$file || changed=1; \
	  done; \
	  grep -q readmem $(C0_DIR)/src/tests/unit/$$unit/*.sv && changed=1; \
	  if [ $$changed -eq 0 ]; then echo "c0 unit $$unit: the frozen test on the frozen sources"; continue; fi; \
	  mkdir -p $(C0_DIR)/unit/$$unit && rm -f $(C0_DIR)/unit/$$unit/run.log; \
	  echo "c0 unit $$unit"; \
	  (cd $(C0_DIR)/src && verilator --binary --timing -Wno-fatal -j $(THREADS) -f tests/unit/$$unit/files.f \
	    --top-module $${unit}_tb --Mdir $(C0_ROOT)/unit/$$unit -o sim > $(C0_ROOT)/unit/$$unit/build.log 2>&1 \
	    && $(C0_ROOT)/unit/$$unit/sim > $(C0_ROOT)/unit/$$unit/run.log 2>&1) \
	    || { tail -20 $(C0_DIR)/unit/$$unit/build.log $(C0_DIR)/unit/$$unit/run.log 2>/dev/null; status=1; }; \
	  grep -h -m 1 "PASS" $(C0_DIR)/unit/$$unit/run.log 2>/dev/null; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory -C $(C0_DIR)/src -f tests/latency/latency.mk BUILD=$(C0_ROOT) THREADS=$(THREADS)

# SIGN-OFF CHECKS OF THE C0 SOURCES
c0-bench: c0-source
	signoff run signoff/str_carrier_c0.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/str_carrier_c0.bench
