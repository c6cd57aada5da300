# Metal-only ECO trial on a scratch layout
# The register file's request arming (fix B of ECO 1) is taken out of a copy
# of the RTL and that copy is laid out. The ECO flow then restores the fix in
# spare cells alone, and the result is judged against the RTL: no cell added,
# removed or moved, the base layers of the GDS unchanged, equivalence, timing
# and routing. Nothing of the trial is part of a release.
TRIAL_BUILD := build/trial
TRIAL_SRC := $(TRIAL_BUILD)/src
TRIAL_DESIGN := $(TRIAL_BUILD)/design.json
TRIAL_PATCH := flow/trial/remove_armed.patch
TRIAL_CHANGE := flow/trial/restore_armed.tcl
TRIAL_NETLIST := $(TRIAL_BUILD)/synth/$(DESIGN_TOP).v
TRIAL_FLOW_DIR := $(TRIAL_BUILD)/flow
TRIAL_ECO_DIR := $(TRIAL_BUILD)/eco
TRIAL_RTL_FILES = "$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TRIAL_DESIGN))"

.PHONY: eco-trial trial-sources trial-synth trial-layout trial-eco trial-signoff trial-base-layers

eco-trial: trial-signoff trial-base-layers

# Copy the RTL and take the fix out
trial-sources: $(TRIAL_DESIGN)

$(TRIAL_DESIGN): $(DESIGN_RTL) $(TRIAL_PATCH) design.json scripts/copy_design.py
	rm -rf $(TRIAL_SRC)
	mkdir -p $(TRIAL_SRC)
	cp -rp rtl tb design.json $(TRIAL_SRC)/
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(TRIAL_SRC) -i $(CURDIR)/$(TRIAL_PATCH)
	$(PYTHON) scripts/copy_design.py $(TRIAL_SRC) $@

# Synthesize and lay out the copy as the release is
trial-synth: $(TRIAL_NETLIST)

ifneq ($(SYNTH_DIR),$(TRIAL_BUILD)/synth)
$(TRIAL_NETLIST): $(TRIAL_DESIGN) tools/synth.tcl $(DESIGN_SDC)
	$(MAKE) synth SYNTH_DIR=$(TRIAL_BUILD)/synth DESIGN_RTL=$(TRIAL_RTL_FILES)
endif

trial-layout: $(TRIAL_NETLIST)
	$(MAKE) final FLOW_DIR=$(TRIAL_FLOW_DIR) FLOW_NETLIST=$(TRIAL_NETLIST)

# Restore the fix in spare cells alone
trial-eco: trial-layout
	$(MAKE) eco ECO_NAME=trial ECO_CHANGE=$(TRIAL_CHANGE) ECO_BASE_DIR=$(TRIAL_FLOW_DIR) \
	  ECO_DIR=$(TRIAL_ECO_DIR) ECO_METAL_ONLY=1

# Judge the result against the RTL and the trial's own layout
trial-signoff: trial-eco synth
	signoff run signoff/mwf_engine_trial.toml -j $(SIGNOFF_CORES) \
	  --only lock,design,bench,frozen,equiv,rtl,placement,routing,antenna,parasitics,slack,electrical,goals --out $(TRIAL_BUILD)/signoff

trial-base-layers: trial-eco
	$(GDS_PYTHON) scripts/compare_base_layers.py $(TRIAL_FLOW_DIR)/final.gds $(TRIAL_ECO_DIR)/final.gds
