BUILD ?= build
THREADS ?= 4
SIGNOFF ?= signoff
COVERAGE_LEVELS ?= str_top str_carrier

.PHONY: coverage

coverage: $(addprefix coverage-,$(COVERAGE_LEVELS))

# COVERAGE OF EACH LEVEL
# Sign-off's own coverage check, alone, on the runs that its configuration lists. COVERAGE_CONFIG_LEVEL
# names another configuration of that level.
coverage-%:
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(or $(COVERAGE_CONFIG_$*),signoff/$*.toml) --only coverage -v -j $(THREADS) \
	  --out $(BUILD)/signoff/$*.coverage
