# MWF weight engine build

PYTHON ?= python3
BUILD := build

.PHONY: cases check-cases

# Regenerate the bench's expected results
cases:
	$(PYTHON) model/gen_cases.py tests/cases

# Fail when the committed cases differ from the model's output
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases
