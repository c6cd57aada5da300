# Hand-off views of the routed block

# The abstract must equal release 1.1's, which is kept as a committed
# description of its outline, pins and obstructions.
HANDOFF_DIR := build/handoff
HANDOFF_LAYOUT_DIR ?= $(FLOW_DIR)
HANDOFF_REFERENCE := tests/handoff/abstract_release_1.1.txt
# The port budgets count from release 2.0's reference registers.
HANDOFF_REFERENCE_PINS := tests/handoff/reference_pins_release_2.0.txt
HANDOFF_THREADS ?= 3
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := flow/handoff.tcl flow/setup.tcl flow/handoff.mk $(FLOW_SDC) $(HANDOFF_REFERENCE_PINS)
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/mwf_engine,.lef .v _slow.spef _fast.spef _func.sdc _shift.sdc)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/mwf_engine_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_DIR)/mwf_engine.gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS)

.PHONY: handoff handoff_check abstract_description reference_pins scan_chains check_scan_chains spare_cells check_spare_cells

# Write and check every view
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_LAYOUT_DIR)/final.def \
	HANDOFF_GDS=$(HANDOFF_LAYOUT_DIR)/final.gds HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) \
	HANDOFF_REFERENCE_PINS=$(HANDOFF_REFERENCE_PINS) \
	sta -no_init -exit flow/handoff_check.tcl

handoff: $(HANDOFF_VIEWS) $(HANDOFF_REFERENCE) flow/abstract.tcl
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
	FLOW_FROM=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_REFERENCE_PINS=$(HANDOFF_REFERENCE_PINS) FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) -no_init -exit -log $(HANDOFF_WORK)/views.log flow/handoff.tcl

# Describe an abstract for the comparison
# make abstract_description LEF=... RELEASE=... writes the committed
# description from a release's abstract.
abstract_description:
	tclsh flow/abstract_description.tcl $(LEF) $(HANDOFF_REFERENCE) $(RELEASE)

# List the reference pins of a release's hand-off constraints
# make reference_pins SDC_DIR=... RELEASE=... reads them from its views.
reference_pins:
	tclsh flow/reference_pins.tcl $(SDC_DIR) tests/handoff/reference_pins_release_$(RELEASE).txt $(RELEASE)

# Drop the driving cell from the models' constraints
$(HANDOFF_WORK)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(HANDOFF_WORK)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Write each mode's timing model at each corner in a session of its own
# The session also records the routed clock-to-output and insertion delays
# that the check compares with the model.
define handoff_model
$(HANDOFF_DIR)/mwf_engine_$(1)_$(2).lib: $(HANDOFF_DIR)/mwf_engine_$(2).spef $(HANDOFF_LAYOUT_DIR)/final.odb \
		$(HANDOFF_WORK)/model.sdc flow/handoff_model.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_LAYOUT=$(HANDOFF_LAYOUT_DIR)/final.odb HANDOFF_SPEF=$$< HANDOFF_SDC=$(HANDOFF_WORK)/model.sdc \
	  HANDOFF_FIGURES=$(HANDOFF_WORK)/model_$(1)_$(2).figures FLOW_THREADS=$(HANDOFF_THREADS) \
	  $(PNR) -no_init -exit -log $(HANDOFF_WORK)/model_$(1)_$(2).log flow/handoff_model.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_model,$(mode),$(corner)))))

# Trace the scan chains of the routed netlist
HANDOFF_CELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(foreach size,256x32 256x64 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

scan_chains: doc/scan_chains.rst

doc/scan_chains.rst: $(HANDOFF_LAYOUT_DIR)/final.v scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py $< $@ $(addprefix --lef ,$(HANDOFF_CELL_LEFS))

# Fail when the committed chain table is not the one of this layout
check_scan_chains: $(HANDOFF_LAYOUT_DIR)/final.v scripts/scan_chains.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/scan_chains.py $< $(HANDOFF_DIR)/scan_chains.rst $(addprefix --lef ,$(HANDOFF_CELL_LEFS))
	diff doc/scan_chains.rst $(HANDOFF_DIR)/scan_chains.rst

# List the spare cell groups of the routed layout
spare_cells: doc/spare_cells.rst

doc/spare_cells.rst: $(HANDOFF_LAYOUT_DIR)/final.def scripts/spare_cells.py
	$(PYTHON) scripts/spare_cells.py $< $@

# Fail when the committed spare cell table is not the one of this layout
check_spare_cells: $(HANDOFF_LAYOUT_DIR)/final.def scripts/spare_cells.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/spare_cells.py $< $(HANDOFF_DIR)/spare_cells.rst
	diff doc/spare_cells.rst $(HANDOFF_DIR)/spare_cells.rst
