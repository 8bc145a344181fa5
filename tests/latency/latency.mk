# Timing loop and LMS loop of one carrier, each measured in its own run of one build.
BUILD ?= build
THREADS ?= 4
LATENCY_DIR := $(BUILD)/latency
LATENCY_DEFINES ?=
LATENCY_SOURCES := $(shell cat tests/latency/files.f)

.PHONY: latency latency-timing latency-lms

latency: latency-timing latency-lms

$(LATENCY_DIR)/sim: tests/latency/files.f $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) $(LATENCY_DEFINES) -f tests/latency/files.f \
	  --top-module str_latency_tb --Mdir $(LATENCY_DIR) -o sim > $(LATENCY_DIR)/build.log 2>&1 \
	  || (tail -30 $(LATENCY_DIR)/build.log; exit 1)

latency-timing latency-lms: latency-%: $(LATENCY_DIR)/sim
	$(LATENCY_DIR)/sim +loop=$*
