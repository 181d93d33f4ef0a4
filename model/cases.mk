# Reference model and testbench cases

MODEL_PYTHON ?= python3
MODEL_CASES_DIR := tests/cases
MODEL_BUILD_DIR := build/model

.PHONY: cases cases-check

cases:
	$(MODEL_PYTHON) -m model.gen_cases --out $(MODEL_CASES_DIR)

# Regenerates into the build folder and fails when the committed cases differ.
cases-check:
	$(MODEL_PYTHON) -m model.test_arith
	$(MODEL_PYTHON) -m model.test_model
	rm -rf $(MODEL_BUILD_DIR)/cases
	$(MODEL_PYTHON) -m model.gen_cases --out $(MODEL_BUILD_DIR)/cases
	diff -r -q $(MODEL_CASES_DIR) $(MODEL_BUILD_DIR)/cases
