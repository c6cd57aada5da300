# ECO 1 sources and checks

ECO1_BUILD := $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_COPIED := rtl tb tests design.json
ECO1_INPUTS := $(shell find $(ECO1_COPIED) -type f ! -name '*.pyc')
ECO1_STAMP := $(ECO1_BUILD)/src.stamp
ECO1_DESIGN := $(ECO1_BUILD)/design.json
ECO1_RTL_FILES = "$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_DESIGN))"
ECO1_SYNTH_DIR := $(ECO1_BUILD)/synth
ECO1_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
ECO1_FLOW_DIR := $(ECO1_BUILD)/flow
ECO1_SIGNOFF_CONFIG := signoff/mwf_engine_eco1.toml

.PHONY: eco1-sources eco1-synth eco1-formal eco1-bench eco1-bench-ci \
	eco1-scan-sim eco1-xprop eco1-power-runs eco1-gated-share eco1-power-figures eco1-check-power-figures \
	eco1-check-floorplan

# Copy the sources and apply the patches in name order
# The copy is made aside and then synchronized by content, so that files the
# patches leave alone keep their times and synthesis reruns only on a change.
# The bench runs from the project's root and reads tests/cases there, so a
# patch may not change the cases.
eco1-sources: $(ECO1_DESIGN)

$(ECO1_STAMP): $(ECO1_INPUTS) $(ECO1_PATCHES) eco/eco1.mk
	@if grep -l '^+++ b/tests/cases/' $(ECO1_PATCHES) /dev/null; then \
	  echo "eco1: a patch above changes tests/cases, which the bench reads from the project's root"; exit 1; fi
	rm -rf $(ECO1_SRC).part
	mkdir -p $(ECO1_SRC).part
	cp -rp $(ECO1_COPIED) $(ECO1_SRC).part/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SRC).part -i $(CURDIR)/$$patch || exit 1; \
	done
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_SRC).part/ $(ECO1_SRC)/
	rm -rf $(ECO1_SRC).part
	touch $@

# Point a design description at the copy
$(ECO1_DESIGN): $(ECO1_STAMP) scripts/copy_design.py
	$(PYTHON) scripts/copy_design.py $(ECO1_SRC) $@

# Synthesize the copy as make synth does the sources
# The inner make has the synthesis rule for this netlist, so the rule here is
# left out there.
eco1-synth: $(ECO1_NETLIST)

ifneq ($(SYNTH_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_NETLIST): $(ECO1_DESIGN) tools/synth.tcl $(DESIGN_SDC) design.json
	$(MAKE) synth SYNTH_DIR=$(ECO1_SYNTH_DIR) DESIGN_RTL=$(ECO1_RTL_FILES)
endif

# Prove the status counters of the copy
eco1-formal: $(ECO1_DESIGN)
	$(MAKE) -C $(ECO1_SRC) -f tests/formal/formal.mk formal FORMAL_DIR=../formal

# Run the copy's testbench through the sign-off command
eco1-bench: $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff-bench-eco1

eco1-bench-ci: $(ECO1_DESIGN)
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff-bench-eco1

# Own checks on the ECO layout
# Each runs the release target with the ECO layout's files and the copy's
# RTL and bench, and writes into its own folder under build/eco1.
ECO1_CHECK_VARS = FINAL_LAYOUT_DIR=$(ECO1_FLOW_DIR) \
	SCAN_DIR=$(ECO1_BUILD)/scan SCAN_NETLIST=$(ECO1_FLOW_DIR)/final.v SCAN_CHAINS=$(ECO1_FLOW_DIR)/scan_chains.txt \
	XPROP_DIR=$(ECO1_BUILD)/xprop XPROP_NETLIST=$(ECO1_FLOW_DIR)/final.v \
	POWER_DIR=$(ECO1_BUILD)/power POWER_STAGE=routed \
	POWER_NETLIST=$(ECO1_FLOW_DIR)/final.v POWER_LAYOUT=$(ECO1_FLOW_DIR)/final.def \
	POWER_BENCH=$(ECO1_SRC)/tb/mwf_engine_tb.sv POWER_HARNESS=$(ECO1_SRC)/tests/power/power_harness.sv \
	POWER_FIGURES_TARGET=eco1-power-figures

eco1-scan-sim:
	$(MAKE) scan-sim $(ECO1_CHECK_VARS)

eco1-xprop: $(ECO1_DESIGN)
	$(MAKE) xprop $(ECO1_CHECK_VARS) XPROP_RTL=$(ECO1_RTL_FILES)

eco1-power-runs: $(ECO1_DESIGN)
	$(MAKE) power-runs $(ECO1_CHECK_VARS)

eco1-gated-share:
	$(MAKE) gated-share $(ECO1_CHECK_VARS)

eco1-power-figures: $(ECO1_DESIGN)
	$(MAKE) power-runs gated-share power-figures $(ECO1_CHECK_VARS)

eco1-check-power-figures: $(ECO1_DESIGN)
	$(MAKE) check-power-figures $(ECO1_CHECK_VARS)

eco1-check-floorplan:
	$(MAKE) check_floorplan_final $(ECO1_CHECK_VARS)
