# Hand-off views of the routed block

HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT_DIR ?= $(FLOW_DIR)
HANDOFF_THREADS ?= 3
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl flow/handoff.mk $(FLOW_SDC)
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/mwf_engine,.lef .v _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/mwf_engine.gds $(HANDOFF_LAYOUT_VIEWS) \
	$(HANDOFF_DIR)/mwf_engine_slow.lib $(HANDOFF_DIR)/mwf_engine_fast.lib

.PHONY: handoff handoff_check

# Write and check every view
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_LAYOUT_DIR)/final.def \
	HANDOFF_GDS=$(HANDOFF_LAYOUT_DIR)/final.gds sta -no_init -exit flow/handoff_check.tcl

handoff: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK)

handoff_check:
	$(HANDOFF_CHECK)

# Copy the layout
$(HANDOFF_DIR)/mwf_engine.gds: $(HANDOFF_LAYOUT_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Write the abstract, netlist, parasitics and constraints
$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_LAYOUT_DIR)/final.odb $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	FLOW_FROM=$< HANDOFF_DIR=$(HANDOFF_DIR) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) -no_init -exit -log $(HANDOFF_WORK)/views.log flow/handoff.tcl

# Drop the driving cell from the model's constraints
$(HANDOFF_WORK)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's timing model in a session of its own
$(HANDOFF_DIR)/mwf_engine_%.lib: $(HANDOFF_DIR)/mwf_engine_%.spef $(HANDOFF_LAYOUT_DIR)/final.odb \
		$(HANDOFF_WORK)/model.sdc flow/handoff_model.tcl
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_DIR)/final.odb \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) -no_init -exit -log $(HANDOFF_WORK)/model_$*.log flow/handoff_model.tcl
