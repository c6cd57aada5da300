# Layout flow through placement

FLOW_DIR := build/flow
FLOW_NETLIST ?= build/synth/mwf_engine.v
FLOW_SDC ?= constraints/mwf_engine.sdc
FLOW_THREADS ?= 6
OPENROAD ?= openroad

export FLOW_NETLIST FLOW_SDC FLOW_THREADS

# Floorplan
# The height holds the turned weight bank with the arm margin above and below
# it in the 60% of the die below the notch. The width then brings the netlist's
# cells, counted with scan flops, and the memories to the utilization over the
# L-shaped core.
export FLOOR_UTILIZATION ?= 54
# The outline frozen with the RTL: 54% over the L with the frozen netlist's
# cells, scan growth and memories gave this width.
export FLOOR_DIE_WIDTH ?= 2724.00
export FLOOR_NOTCH ?= 0.4
export FLOOR_ARM_MARGIN ?= 30
export CORE_SPACE_X ?= 4.80
export CORE_SPACE_Y ?= 3.78

# Pins
# The pins are frozen with the outline, at the places of release 1.1's abstract.
export PIN_DESCRIPTION ?= tests/handoff/abstract_release_1.1.txt

# Macros
export MACRO_HALO ?= 10
export MACRO_GAP ?= 120
export WEST_STRIP ?= 80
export EAST_STRIP ?= 100
export SAMPLE_CHANNEL ?= 80
export EIGEN_CHANNEL ?= 110

# Power grid
# The core's Metal5 straps sit between two rails, clear of the rails' stacked
# vias to TopMetal1. The memories' Metal5 straps are closer than the 38.8 um
# band of VDD! pins at their signal edge.
export PDN_M5_WIDTH ?= 1.2
export PDN_M5_SPACING ?= 2.58
export PDN_M5_PITCH ?= 75.6
export PDN_M5_OFFSET ?= 16.41
export PDN_TM1_WIDTH ?= 2.2
export PDN_TM1_SPACING ?= 2.2
export PDN_TM1_PITCH ?= 75.6
export PDN_MACRO_WIDTH ?= 2.0
export PDN_MACRO_SPACING ?= 2.0
export PDN_MACRO_PITCH ?= 30
export PDN_MACRO_OFFSET ?= 4

# Spare cells
# One group on each node of a grid over the rows, about 1% of the cells, with
# the cells that ECO 1 needed.
export SPARE_PITCH ?= 250
export SPARE_CLEARANCE ?= 40
export SPARE_CELLS ?= flop sg13g2_sdfrbpq_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 nand2 sg13g2_nand2_1 \
  nor2 sg13g2_nor2_1 nor2b sg13g2_nor2b_1 inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 buf sg13g2_buf_1
export SPARE_TIE ?= sg13g2_tielo
export SPARE_CLOCK_REGISTERS ?= u_mem_test.*

# Placement
export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5
export PLACE_DENSITY ?= 0.60
export REPAIR_SLEW_MARGIN ?= 80
export PLACE_NORTH_WEST_DENSITY ?= 20
export TEST_REGION_DEPTH ?= 50
export TEST_STRIP_OFFSET ?= 10
export READ_STRIP_DISTANCE ?= 50
export DONT_USE_CELLS ?= sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

FLOW_STAGES := floorplan macros pins scan_replace pdn spares global_place scan_stitch detail_place

.PHONY: $(FLOW_STAGES) place check_floorplan check_floorplan_moved layout_picture

# Run a stage of the layout tool
# Each stage reads the database of the one before it and writes its own
# database and DEF.
define flow_stage
$(FLOW_DIR)/$(1)_$(2).odb: $(if $(3),$(FLOW_DIR)/$(3).odb,$(FLOW_NETLIST)) $(4) flow/setup.tcl flow/flow.mk
	@mkdir -p $(FLOW_DIR)
	$(if $(3),FLOW_FROM=$(FLOW_DIR)/$(3).odb) FLOW_TO=$(FLOW_DIR)/$(1)_$(2) $(6) \
	  $(PNR) -no_init -exit -log $(FLOW_DIR)/$(1)_$(2).log $(5)
$(2): $(FLOW_DIR)/$(1)_$(2).odb
endef

$(eval $(call flow_stage,1,floorplan,,flow/floorplan.tcl,flow/floorplan.tcl))
$(eval $(call flow_stage,2,macros,1_floorplan,flow/macros.tcl,flow/macros.tcl))
$(eval $(call flow_stage,3,pins,2_macros,flow/pins.tcl flow/abstract.tcl $(PIN_DESCRIPTION),flow/pins.tcl))
$(eval $(call flow_stage,4,scan_replace,3_pins,flow/scan_replace.tcl flow/hook.tcl,flow/hook.tcl,FLOW_HOOK=flow/scan_replace.tcl))
$(eval $(call flow_stage,5,pdn,4_scan_replace,flow/pdn.tcl,flow/pdn.tcl))
$(eval $(call flow_stage,6,spares,5_pdn,flow/spares.tcl,flow/spares.tcl))
$(eval $(call flow_stage,7,global_place,6_spares,flow/global_place.tcl $(FLOW_SDC),flow/global_place.tcl))
$(eval $(call flow_stage,8,scan_stitch,7_global_place,flow/scan_stitch.tcl flow/hook.tcl,flow/hook.tcl,FLOW_HOOK=flow/scan_stitch.tcl SCAN_CHAIN_FILE=$(FLOW_DIR)/scan_chains.txt))
$(eval $(call flow_stage,9,detail_place,8_scan_stitch,flow/detail_place.tcl $(FLOW_SDC),flow/detail_place.tcl))

place: detail_place

# Hold the placed design to the floorplan and scan targets
check_floorplan: $(FLOW_DIR)/9_detail_place.odb
	CHECK_DEF=$(FLOW_DIR)/9_detail_place.def CHECK_SDC=$(FLOW_SDC) CHECK_FLOORPLAN_FIGURE=$(FLOW_DIR)/1_floorplan.utilization \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Move one read data register of u_cov_nn1 about 1,100 um from its pin row in
# a copy of the placed DEF and expect the floorplan check to name that memory
check_floorplan_moved: $(FLOW_DIR)/9_detail_place.odb
	@mkdir -p $(BUILD)
	sed '/^ *- u_cov_nn1\.rdata_q\\\[0\\\]/ s/PLACED ( [0-9]* [0-9]* )/PLACED ( 1300000 1300000 )/' \
	  $(FLOW_DIR)/9_detail_place.def > $(BUILD)/moved_read.def
	grep -c 'PLACED ( 1300000 1300000 )' $(BUILD)/moved_read.def
	CHECK_DEF=$(BUILD)/moved_read.def CHECK_SDC=$(FLOW_SDC) CHECK_FLOORPLAN_FIGURE=$(FLOW_DIR)/1_floorplan.utilization \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/moved_read.log; \
	  status=$$?; cat $(BUILD)/moved_read.log; test $$status -ne 0 \
	  && grep -q '^FAIL  read data at pin rows .*u_cov_nn1 1[0-9][0-9][0-9] ' $(BUILD)/moved_read.log \
	  && echo "Moved register caught"

# Draw the placed layout
layout_picture: doc/layout_placed.png

doc/layout_placed.png: $(FLOW_DIR)/9_detail_place.odb flow/image.tcl
	IMAGE_DEF=$(FLOW_DIR)/9_detail_place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=3.75 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl
