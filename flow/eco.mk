# ECO flow on a routed layout
# A change is a script of the patch's logic (ECO_CHANGE), named ECO_NAME. It
# is made in spare cells where a group nearby has the cells that it needs, and
# in new cells otherwise. ECO_METAL_ONLY=1 stops where a change needs a new
# cell, so that only metal and via layers change.
ECO_NAME ?= change
ECO_CHANGE ?=
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_DIR ?= build/eco/$(ECO_NAME)
export ECO_NAME ECO_CHANGE
export ECO_SPARE_REACH ?= 300
export ECO_METAL_ONLY ?= 0
ECO_SCRIPTS := flow/setup.tcl flow/timing.tcl flow/eco.mk $(FLOW_SDC)

.PHONY: eco eco-picture

# Patch the logic, take spares or place new cells, and route them globally
$(ECO_DIR)/1_patch.odb: $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/scan_chains.txt $(ECO_CHANGE) flow/eco_patch.tcl $(ECO_SCRIPTS) flow/route.mk
	@test -n "$(ECO_CHANGE)" || { echo "eco: give the change as ECO_CHANGE"; exit 1; }
	@mkdir -p $(ECO_DIR)
	FLOW_FROM=$< FLOW_TO=$(ECO_DIR)/1_patch FLOW_THREADS=$(ROUTE_THREADS) \
	  SCAN_CHAINS_IN=$(ECO_BASE_DIR)/scan_chains.txt SCAN_CHAINS_OUT=$(ECO_DIR)/scan_chains.txt \
	  $(PNR) -no_init -exit -log $(ECO_DIR)/1_patch.log flow/eco_patch.tcl

$(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/1_patch.odb

# Route the touched nets
$(ECO_DIR)/2_route.odb: $(ECO_DIR)/1_patch.odb flow/eco_route.tcl $(ECO_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO_DIR)/2_route FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO_DIR)/2_route.log flow/eco_route.tcl

# Repair timing at both corners and in both modes, and route the repairs
# Only real misses are repaired. At a hold margin of zero the repair also pads
# endpoints that meet hold narrowly, which the routed layout signed off as
# they are, so the margin stands just below zero. A metal-only change is
# timed and not repaired, since a repair adds cells.
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= -0.001

$(ECO_DIR)/3_repair.odb: $(ECO_DIR)/2_route.odb flow/eco_repair.tcl $(ECO_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO_DIR)/3_repair FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO_DIR)/3_repair.log flow/eco_repair.tcl

# Write the final layout as the layout flow's final stage does
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

$(ECO_DIR)/final.def: $(ECO_DIR)/3_repair.odb flow/final.tcl $(ECO_SCRIPTS)
	FLOW_FROM=$< FLOW_TO=$(ECO_DIR)/final FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(ECO_DIR)/final.log flow/final.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py $< $@

# Draw the ECO's routed layout
eco-picture: $(ECO_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$(ECO_DIR)/layout.png IMAGE_RESOLUTION=$(ROUTED_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl
