# Project tests, continuous integration and sign-off

SIGNOFF_JOBS := 12
CI_OUT := $(BUILD)/ci

.PHONY: unit ci ci-function ci-function-sed_shank ci-function-sed_top ci-early-top ci-top-check \
    signoff signoff-sed_shank signoff-sed_top handoff ir-split ir-split-fails four-state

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

# Floorplan and scan check of the placed top, its bad case, and the place stage's stops
ci-top-check: sed_top-check check-top-floorplan-fails place-stops-fail
	@echo "[ci sed_top] floorplan and scan check passed, bad case failed and each place stop stopped as they must"

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in unit ci-function-sed_shank ci-function-sed_top bench-fails ci-flow ci-early-top ci-top-check; do \
	    echo "[ci] $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "[ci] $$step passed"; \
	    else failed=$$((failed + 1)); echo "[ci] $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level from its sources to GDS, the sign-off command and the project's own checks
# SIGNOFF_FLAGS passes --record, which renews runs/signoff.csv from this run,
# or --release.
SIGNOFF_FLAGS :=

signoff-sed_shank: sed_shank
	$(SIGNOFF) run signoff/sed_shank.toml -j 8 $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_sed_shank.log; test $${PIPESTATUS[0]} -eq 0

signoff-sed_top: sed_top-gds signoff-sed_shank
	$(SIGNOFF) run signoff/sed_top.toml -j 8 $(SIGNOFF_FLAGS) | tee $(BUILD)/signoff_sed_top.log; test $${PIPESTATUS[0]} -eq 0

# Every testbench run in four states, and a reset from a random start
four-state:
	$(FOUR_STATE)

include tests/bench_fails.mk

# Static IR drop of both levels on each rail, against the total
IR_SPLIT = python3 scripts/ir_split.py --level sed_top $(BUILD)/signoff/sed_top/report.json signoff/sed_top.limits.toml

ir-split:
	$(IR_SPLIT) --level sed_shank $(BUILD)/signoff/sed_shank/report.json signoff/sed_shank.limits.toml

# The split must fail on a partition report over its share
ir-split-fails:
	@echo "[ir split bad case] running the check on a faulty report, which must fail"
	@if $(IR_SPLIT) --level sed_shank tests/cases/ir_split_bad_report.json signoff/sed_shank.limits.toml \
	        > $(BUILD)/ir_split_bad.log 2>&1; then \
	    cat $(BUILD)/ir_split_bad.log; echo "[ir split bad case] FAILED: the check passed a faulty report"; exit 1; fi
	@grep -q 'FAIL sed_shank power drops 1.2400%, over its 1.0% share' $(BUILD)/ir_split_bad.log
	@grep 'FAIL' $(BUILD)/ir_split_bad.log | sed 's/^/[ir split bad case] /'

signoff: signoff-sed_top
	$(MAKE) --no-print-directory -k checks unit four-state sed_shank-check sed_top-check sed_top-finish-check \
	    sed_shank-clock-check ir-split power-breakdown worst-paths hold-buffers
