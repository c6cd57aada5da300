# ECO 1 on the routed release 1.0 layout

ECO1_DIR := build/eco1/flow
ECO1_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/eco1.mk $(FLOW_SDC)

.PHONY: eco1-final eco1-picture

# Patch the logic, place the new cells and route them globally
$(ECO1_DIR)/1_patch.odb: $(FLOW_DIR)/final.odb $(FLOW_DIR)/scan_chains.txt flow/eco1_patch.tcl $(ECO1_SCRIPTS) flow/route.mk
	@mkdir -p $(ECO1_DIR)
	FLOW_FROM=$< FLOW_TO=$(ECO1_DIR)/1_patch FLOW_THREADS=$(ROUTE_THREADS) \
	  SCAN_CHAINS_IN=$(FLOW_DIR)/scan_chains.txt SCAN_CHAINS_OUT=$(ECO1_DIR)/scan_chains.txt \
	  $(PNR) -no_init -exit -log $(ECO1_DIR)/1_patch.log flow/eco1_patch.tcl

$(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/1_patch.odb

# Route the touched nets
$(ECO1_DIR)/2_route.odb: $(ECO1_DIR)/1_patch.odb flow/eco1_route.tcl $(ECO1_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO1_DIR)/2_route FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO1_DIR)/2_route.log flow/eco1_route.tcl

# Repair timing at both corners and in both modes, and route the repairs
# Only real misses are repaired. At a hold margin of zero the repair also pads
# endpoints that meet hold narrowly, which release 1.0 signed off as they are,
# so the margin stands just below zero.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= -0.001

$(ECO1_DIR)/3_repair.odb: $(ECO1_DIR)/2_route.odb flow/eco1_repair.tcl $(ECO1_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO1_DIR)/3_repair FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO1_DIR)/3_repair.log flow/eco1_repair.tcl

# Write the final layout as release 1.0's final stage does
eco1-final: $(ECO1_DIR)/final.def $(ECO1_DIR)/final.gds

$(ECO1_DIR)/final.def: $(ECO1_DIR)/3_repair.odb flow/final.tcl $(ECO1_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO1_DIR)/final FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO1_DIR)/final.log flow/final.tcl

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py $< $@

# Draw the ECO's routed layout as the README's picture
eco1-picture: $(ECO1_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=doc/layout.png IMAGE_RESOLUTION=$(ROUTED_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl
