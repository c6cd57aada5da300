# MWF weight engine build

PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/mwf_engine.toml
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include tests/scan/scan.mk
include tests/xprop/xprop.mk
include tests/bench.mk
include flow/route.mk
include flow/eco.mk
include flow/trial.mk
include flow/handoff.mk
include tests/clock/clock.mk
include tests/power/power.mk
include tests/formal/formal.mk

.PHONY: all cases check-cases model-test seed-check solver-unit bench bench-ci early ci signoff check_floorplan_final

all: place

# Regenerate the bench's expected results
cases:
	$(PYTHON) model/gen_cases.py tests/cases

# Fail when the committed cases differ from the model's output
check-cases:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

# Check the model against its own hand-worked and floating-point cases
model-test:
	$(PYTHON) model/test_model.py

# Compare the root unit's seed table with the model's
seed-check:
	$(PYTHON) tests/check_seed_table.py

# Run the solver's unit vectors with two and three multipliers
solver-unit:
	sh tests/unit/run.sh

# Run the testbench on the RTL through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff-bench

# The same with coverage and the mutants, as CI runs it
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# Judge the placed design's constraints before routing
early: $(FLOW_DIR)/9_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_DIR)/9_detail_place.def --out $(BUILD)/signoff-early

# Everything that runs on every landing
ci:
	$(PYTHON) scripts/run_ci.py

# Hold the routed design to the floorplan and scan targets
FINAL_LAYOUT_DIR ?= $(FLOW_DIR)

check_floorplan_final: $(FINAL_LAYOUT_DIR)/final.def
	CHECK_DEF=$(FINAL_LAYOUT_DIR)/final.def CHECK_SDC=$(FLOW_SDC) CHECK_FLOORPLAN_FIGURE=$(FINAL_LAYOUT_DIR)/1_floorplan.utilization \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Build to GDS, run every sign-off check and the project's own checks
# SIGNOFF_RECORD=1 writes the run's figures to runs/signoff.csv.
# SIGNOFF_RELEASE=1 judges the block at the release bars.
signoff:
	$(PYTHON) scripts/run_signoff.py
