# Project tests

.PHONY: unit
unit:
	tests/unit/run.sh $(BUILD)/unit
