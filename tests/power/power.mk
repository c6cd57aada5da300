# Power runs and clock-gating share

include tools/power.mk

POWER_DIR ?= build/power
POWER_RUNS := workload partial idle idle_after memtest
POWER_SCOPE := power_harness/bench/dut
POWER_BENCH := tb/mwf_engine_tb.sv
POWER_HARNESS := tests/power/power_harness.sv
POWER_PERIOD_NS := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
KIT_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,256x32 512x64 256x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# Pick the netlist
# The routed layout's netlist is taken once it exists, then the placed one, then the synthesized one.
ifneq ($(wildcard $(FLOW_DIR)/final.def),)
POWER_STAGE ?= routed
else ifneq ($(wildcard $(FLOW_DIR)/9_detail_place.odb),)
POWER_STAGE ?= placed
else
POWER_STAGE ?= synth
endif

POWER_OUT := $(POWER_DIR)/$(POWER_STAGE)
ifeq ($(POWER_STAGE),routed)
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_LAYOUT ?= $(FLOW_DIR)/final.def
POWER_SPEF := $(POWER_OUT)/final.spef
else ifeq ($(POWER_STAGE),placed)
POWER_NETLIST ?= $(SCAN_DIR)/mwf_engine_placed.v
POWER_LAYOUT ?= $(FLOW_DIR)/9_detail_place.def
else
POWER_NETLIST ?= $(SYNTH_NETLIST)
endif

.PHONY: power-runs power-summary gated-share power-figures check-power-figures power_description
.PRECIOUS: $(POWER_OUT)/%.full.log $(POWER_OUT)/%.window $(POWER_OUT)/%.saif

POWER_SIM = $(SIM) $(SIM_FLAGS) +define+FUNCTIONAL $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) \
	$(POWER_HARNESS) $(SIM_TOP) power_harness +period_ns=$(POWER_PERIOD_NS)

# Typical views, for the pin directions and functions of the unknown-net check
POWER_LIBERTY := $(KIT_MODELS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach size,256x32 512x64 256x64,$(KIT_MODELS)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)

# Run the whole testbench run on the netlist
# Its log must end in a pass and gives the events that place the window.
$(POWER_OUT)/%.full.log: SHELL := /bin/bash
$(POWER_OUT)/%.full.log: .SHELLFLAGS := -o pipefail -c
$(POWER_OUT)/%.full.log: $(POWER_NETLIST) $(POWER_BENCH) $(POWER_HARNESS) $(wildcard tests/cases/*.hex)
	@mkdir -p $(POWER_OUT)
	@echo "power: $* run on the $(POWER_STAGE) netlist $(POWER_NETLIST)"
	$(POWER_SIM) +test=$* 2>&1 | tee $@.part
	mv $@.part $@

# Place the activity window
$(POWER_OUT)/%.window: $(POWER_OUT)/%.full.log tests/power/power_window.py
	$(PYTHON) tests/power/power_window.py pick $* $< $@.part
	mv $@.part $@

# Run again up to the window's end, writing the activity from its start
$(POWER_OUT)/%.saif: SHELL := /bin/bash
$(POWER_OUT)/%.saif: .SHELLFLAGS := -o pipefail -c
$(POWER_OUT)/%.saif: $(POWER_OUT)/%.window tests/power/unknown_nets.py
	from=$$(awk '$$1 == "from_ps" {print $$2}' $<); stop=$$(awk '$$1 == "stop_ps" {print $$2}' $<); \
	$(POWER_SIM) +test=$* +power_stop_ps=$$stop $(call SIM_ACTIVITY,$@.part,$$from,$(subst /,.,$(POWER_SCOPE))) \
		2>&1 | tee $(POWER_OUT)/$*.window.log
	$(PYTHON) tests/power/power_window.py check $* $(POWER_OUT)/$*.full.log $< $(POWER_OUT)/$*.window.log \
		$@.part $(POWER_SCOPE)
	$(PYTHON) tests/power/unknown_nets.py $* $(POWER_NETLIST) $@.part $(POWER_SCOPE) $(POWER_OUT)/$*.unknown \
		$(POWER_LIBERTY)
	mv $@.part $@

# Extract the routed layout's parasitics
$(POWER_OUT)/final.spef: $(POWER_LAYOUT) tests/power/extract.tcl
	@mkdir -p $(POWER_OUT)
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$@ $(PNR) -no_init -exit tests/power/extract.tcl

# Compute a run's power at the typical corner
$(POWER_OUT)/%.power.json: SHELL := /bin/bash
$(POWER_OUT)/%.power.json: .SHELLFLAGS := -o pipefail -c
$(POWER_OUT)/%.power.json: $(POWER_OUT)/%.saif tests/power/power.tcl $(DESIGN_SDC) $(POWER_LAYOUT) $(POWER_SPEF)
	POWER_RUN=$* POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$< POWER_WINDOW=$(POWER_OUT)/$*.window \
	POWER_SCOPE=$(POWER_SCOPE) POWER_RESULT=$@ \
	POWER_SDC=$(DESIGN_SDC) POWER_NETLIST=$(POWER_NETLIST) POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) \
		$(PNR) -no_init -exit tests/power/power.tcl 2>&1 | tee $(POWER_OUT)/$*.power.log

# Check the idle and partial-load ratios
power-runs: SHELL := /bin/bash
power-runs: .SHELLFLAGS := -o pipefail -c
power-runs: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).power.json) tests/power/power_ratios.py
	$(PYTHON) tests/power/power_ratios.py $(POWER_OUT) $(POWER_OUT)/summary.txt

# Report the ratios of the runs that have results
# With make -k, a run that fails its window check leaves the others to be
# reported. The report still fails on the missing run.
power-summary:
	$(PYTHON) tests/power/power_ratios.py $(POWER_OUT) $(POWER_OUT)/summary.txt

# Count the flops behind clock gates
gated-share: $(POWER_NETLIST) tests/power/gated_share.tcl
	@mkdir -p $(POWER_OUT)
	GATED_NETLIST=$(POWER_NETLIST) GATED_REPORT=$(POWER_OUT)/gated_share.rpt \
		$(PNR) -no_init -exit tests/power/gated_share.tcl

# Write the figures of the power runs for the documents
# The report names the target that made it, which the ECO's checks set. The
# trunk comes from the layout's clock report, which is made again when the
# layout or the report's script is newer.
POWER_FIGURES_TARGET ?= power-figures

# Stop when the clock report's make file comes later, which would drop the report from the prerequisites
ifndef CLOCK_REPORT_FILE
$(error tests/clock/clock.mk must be included ahead of tests/power/power.mk)
endif

POWER_RELEASE_FIGURES := tests/power/power_release_2.0.txt
POWER_FIGURES_INPUTS := $(CLOCK_REPORT_FILE) $(POWER_RELEASE_FIGURES) $(CLOCK_DESCRIPTION) tests/power/power_figures.py \
	tests/power/power_ratios.py
POWER_FIGURES = POWER_FIGURES_TARGET=$(POWER_FIGURES_TARGET) $(PYTHON) tests/power/power_figures.py $(POWER_OUT) \
	$(CLOCK_REPORT_FILE) $(POWER_RELEASE_FIGURES) $(CLOCK_DESCRIPTION)

power-figures: $(POWER_OUT)/summary.txt $(POWER_OUT)/gated_share.rpt $(POWER_FIGURES_INPUTS)
	$(POWER_FIGURES) doc/power_figures.rst

# Fail when the committed figures are not those of these runs
check-power-figures: $(POWER_OUT)/summary.txt gated-share $(POWER_FIGURES_INPUTS)
	$(POWER_FIGURES) $(POWER_OUT)/power_figures.rst
	diff doc/power_figures.rst $(POWER_OUT)/power_figures.rst

# Describe a release's power figures for the comparison
# make power_description POWER_DIR=... POWER_STAGE=routed RELEASE=... RELEASE_RUN=...
# writes the committed description from a release's power runs.
power_description:
	$(PYTHON) tests/power/power_figures.py describe $(POWER_OUT) $(RELEASE) "$(RELEASE_RUN)" \
		tests/power/power_release_$(RELEASE).txt
