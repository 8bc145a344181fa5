# Timing loop and LMS loop of one carrier, each measured in its own run of one build.
BUILD ?= build
THREADS ?= 4
LATENCY_SOURCES := $(shell cat tests/latency/files.f)

.PHONY: latency latency-timing latency-lms latency-longer

latency: latency-timing latency-lms

$(BUILD)/latency/sim $(BUILD)/latency_longer/sim: tests/latency/files.f $(LATENCY_SOURCES)
	@mkdir -p $(dir $@)
	verilator --binary --timing -Wno-fatal -j $(THREADS) $(if $(findstring longer,$@),-DLONGER_LOOP) \
	  -f tests/latency/files.f --top-module str_latency_tb --Mdir $(dir $@) -o sim > $(dir $@)build.log 2>&1 \
	  || (tail -30 $(dir $@)build.log; exit 1)

latency-timing latency-lms: latency-%: $(BUILD)/latency/sim
	$(BUILD)/latency/sim +loop=$*

# The testbench lengthens both loops past their limits, so each run must fail on its limit
latency-longer: $(BUILD)/latency_longer/sim
	$(BUILD)/latency_longer/sim +loop=timing 2>&1 | tee /dev/stderr | grep -q "timing loop over its limit"
	$(BUILD)/latency_longer/sim +loop=lms 2>&1 | tee /dev/stderr | grep -q "lms loop over its limit"
