# Tools of the flow

PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
TOOL_THREADS ?= 4

# Layout tool
PNR ?= laypnr

# Design
SOLVER_MULTS ?= 2
DESIGN_TOP := mwf_engine
DESIGN_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_SDC := constraints/mwf_engine.sdc
SLOW_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach size,256x32 512x64 256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

.PHONY: synth synth-power equivalence

# Synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -c
$(SYNTH_NETLIST): tools/synth.tcl $(DESIGN_SDC) $(DESIGN_RTL) design.json
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/*.rpt $(SYNTH_DIR)/registers.tsv $(SYNTH_NETLIST)
	mkdir -p $(SYNTH_DIR)
	SOLVER_MULTS=$(SOLVER_MULTS) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
		gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(DESIGN_RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.rpt

# Power estimate of the synthesized netlist
SYNTH_POWER_DIR ?= $(SYNTH_DIR)/power

synth-power: SHELL := /bin/bash
synth-power: .SHELLFLAGS := -o pipefail -c
synth-power: $(SYNTH_NETLIST) scripts/synth_power.tcl
	mkdir -p $(SYNTH_POWER_DIR)
	POWER_DIR=$(SYNTH_POWER_DIR) POWER_NETLIST=$(SYNTH_NETLIST) POWER_SDC=$(DESIGN_SDC) \
		$(PNR) -no_init -exit scripts/synth_power.tcl 2>&1 | tee $(SYNTH_POWER_DIR)/power.log
	@cat $(SYNTH_POWER_DIR)/summary.txt

# Equivalence of a netlist with the RTL
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs in the real build folder
# with every input copied one level below. The scan outputs are taken off both designs and scan_en is held at 0.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR := $(shell readlink -f build)/eqcheck

equivalence: SHELL := /bin/bash
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cp $(SLOW_LIBS) $(EQ_DIR)/in/
	gatesyn ref --top $(DESIGN_TOP) -G SOLVER_MULTS=$(SOLVER_MULTS) $(addprefix --lib ,$(SLOW_LIBS)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(DESIGN_RTL)
	perl -0pe 's/,(\s*)scan_out(?=\s*[,)])/$$1/; s/\boutput \[8:0\] scan_out;/wire [8:0] scan_out;/' \
		$(EQ_NETLIST) > $(EQ_DIR)/in/netlist.v
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	cp tools/eqcheck/job.yaml $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && start=$$(date +%s) && { eqcheck --config job.yaml; status=$$?; \
		echo "eqcheck: exit $$status after $$(( $$(date +%s) - start )) s, log in $(EQ_DIR)/eqcheck.log"; exit $$status; }
