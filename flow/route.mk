# Layout flow from the clock tree to the GDS

ROUTE_THREADS ?= 8
GDS_PYTHON ?= $(PYTHON_EXE)
ROUTED_IMAGE_RESOLUTION ?= 3.75
ROUTE_STAGE_FILES := flow/timing.tcl flow/route.mk $(FLOW_SDC)

# Clock tree
# Leaves drive at most 8 registers, the library's fanout limit. The memories'
# clock pins lead the registers' mean arrival by CTS_MEMORY_LEAD at the slow
# corner, over chains of buffers about CTS_MEMORY_BUFFER_STEP um apart.
export CTS_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE ?= 8
export CTS_MEMORY_LEAD ?= 0.7
export CTS_MEMORY_HEAD ?= sg13g2_buf_16
export CTS_MEMORY_BUFFER ?= sg13g2_buf_8
export CTS_MEMORY_BUFFER_DELAY ?= 0.15
export CTS_MEMORY_BUFFER_STEP ?= 400

# Timing repair
# The hold margin covers the memories' inputs, whose hold is large and whose
# clock pins are reached by chains of their own.
export PORT_BUFFER ?= sg13g2_buf_4
export SETUP_MARGIN ?= 0.1
export HOLD_MARGIN ?= 0.1

# Global route
export ROUTE_LAYER_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export ANTENNA_CELL ?= sg13g2_antennanp
export ANTENNA_MARGIN ?= 10

# Fill
export FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

ROUTE_STAGES := cts repair global_route fill detail_route

.PHONY: $(ROUTE_STAGES) final layout_routed_picture

$(eval $(call flow_stage,10,cts,9_detail_place,flow/cts.tcl $(ROUTE_STAGE_FILES),flow/cts.tcl,FLOW_THREADS=$(ROUTE_THREADS)))
$(eval $(call flow_stage,11,repair,10_cts,flow/repair.tcl $(ROUTE_STAGE_FILES),flow/repair.tcl,FLOW_THREADS=$(ROUTE_THREADS)))
$(eval $(call flow_stage,12,global_route,11_repair,flow/global_route.tcl $(ROUTE_STAGE_FILES),flow/global_route.tcl,FLOW_THREADS=$(ROUTE_THREADS)))
$(eval $(call flow_stage,13,fill,12_global_route,flow/fill.tcl flow/route.mk,flow/fill.tcl,FLOW_THREADS=$(ROUTE_THREADS)))
$(eval $(call flow_stage,14,detail_route,13_fill,flow/detail_route.tcl $(ROUTE_STAGE_FILES),flow/detail_route.tcl,FLOW_THREADS=$(ROUTE_THREADS)))

# Write the final layout
# The DEF, database and netlist come from the routed database, and the GDS
# merges the kit's cell and memory layouts into the DEF.
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.def: $(FLOW_DIR)/14_detail_route.odb flow/final.tcl $(ROUTE_STAGE_FILES)
	FLOW_FROM=$< FLOW_TO=$(FLOW_DIR)/final FLOW_THREADS=$(ROUTE_THREADS) \
	  $(PNR) -no_init -exit -log $(FLOW_DIR)/final.log flow/final.tcl

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py $< $@

# Draw the routed layout
layout_routed_picture: doc/layout.png

doc/layout.png: $(FLOW_DIR)/final.def flow/image.tcl
	IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=$(ROUTED_IMAGE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/image.tcl
