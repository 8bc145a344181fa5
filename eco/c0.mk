# REVISION C0 SOURCES
# The frozen sources with the patch of revision C0 applied, in a copy under the build folder. The patched
# model writes the cases again, and the design descriptions of both levels name the copy's files. The copy
# is made again when the patch or a frozen source changes its content.
C0_DIR := $(BUILD)/c0
C0_TREES := rtl model tb tests/unit tests/models tests/latency designs design.json

.PHONY: c0-source
c0-source:
	@mkdir -p $(C0_DIR)
	@cat eco/c0.patch eco/c0_design.py $$(find $(C0_TREES) -type f | LC_ALL=C sort) | sha256sum | cut -d' ' -f1 \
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
