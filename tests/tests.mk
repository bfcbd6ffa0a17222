# Project tests, continuous integration and sign-off

SIGNOFF_JOBS := 6
CI_OUT := $(BUILD)/ci

.PHONY: unit ci ci-function ci-function-sed_shank ci-function-sed_top ci-early-top ci-top-check \
    signoff signoff-sed_shank signoff-sed_top handoff

unit:
	tests/unit/run.sh $(BUILD)/unit

# Bench, coverage and mutants of each level, on the RTL alone
ci-function: ci-function-sed_shank ci-function-sed_top

# Phony targets take no pattern rule, so each level gets its own
define ci_function
ci-function-$(1):
	@mkdir -p $(CI_OUT)
	@echo "[ci $(1)] bench, coverage and mutants"
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$(1) \
	    | tee $(CI_OUT)/$(1).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(eval $(call ci_function,sed_shank))
$(eval $(call ci_function,sed_top))

# Early sign-off of the top on its placed layout
ci-early-top: sed_top-place sed_shank-abstract
	@mkdir -p $(CI_OUT)
	@echo "[ci sed_top] early sign-off of the placed layout"
	$(SIGNOFF) run signoff/sed_top.toml -j $(SIGNOFF_JOBS) --early $(TOP)/place.def --out $(CI_OUT)/sed_top.early \
	    | tee $(CI_OUT)/sed_top.early.log; test $${PIPESTATUS[0]} -eq 0

# Floorplan and scan check of the placed top, and its bad case
ci-top-check: sed_top-check check-top-floorplan-fails
	@echo "[ci sed_top] floorplan and scan check passed, bad case failed as it must"

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in unit ci-function-sed_shank ci-function-sed_top ci-flow ci-early-top ci-top-check; do \
	    echo "[ci] $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "[ci] $$step passed"; \
	    else failed=$$((failed + 1)); echo "[ci] $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level from its sources to GDS, the sign-off command and the project's own checks
signoff-sed_shank: sed_shank
	$(SIGNOFF) run signoff/sed_shank.toml -j 8 | tee $(BUILD)/signoff_sed_shank.log; test $${PIPESTATUS[0]} -eq 0

signoff-sed_top: sed_top-gds signoff-sed_shank
	$(SIGNOFF) run signoff/sed_top.toml -j 8 | tee $(BUILD)/signoff_sed_top.log; test $${PIPESTATUS[0]} -eq 0

signoff: signoff-sed_top
	$(MAKE) --no-print-directory -k checks unit sed_shank-clock-check sed_top-check sed_top-finish-check
