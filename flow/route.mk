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

# Clock trunk
# A stem runs from the clock pin up to the hub in the arm's channel, where the
# unit gates sit, and buffers CTS_TRUNK_STEP apart lead on to taps. Each tap
# serves gates or ungated flops within a radius of its group's first sink.
# Registers behind every first-level gate, and the ungated flops, are delayed
# to CTS_REGISTER_ARRIVAL at the slow corner with wires estimated from the
# placement, which routing brings near release 2.0's arrival. The port groups
# are then trimmed to within CTS_PORT_TRIM of release 2.0's tree stage.
export CTS_HUB_Y ?= 420
export CTS_TRUNK_GATES ?= u_update_gate.u_cell u_bank_gate.u_cell u_solver_gate.u_cell u_rsqrt_gate.u_cell
export CTS_TRUNK_STEP ?= 700
export CTS_ROOT_BUFFER ?= sg13g2_buf_16
export CTS_TRUNK_BUFFER ?= sg13g2_buf_16
export CTS_TAP_BUFFER ?= sg13g2_buf_8
export CTS_SMALL_TAP_BUFFER ?= sg13g2_buf_4
export CTS_TAP_TREE_BUFFERS ?= sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_GATE_TAP_RADIUS ?= 300
export CTS_FLOP_TAP_RADIUS ?= 500
export CTS_REGISTER_ARRIVAL ?= 1.86
export CTS_PAD_BUFFER ?= sg13g2_buf_2
export CTS_PAD_DELAY ?= 0.1
export CTS_FLOP_PAD_BUFFER ?= sg13g2_dlygate4sd3_1
export CTS_FLOP_PAD_DELAY ?= 0.5
export CTS_SYNCHRONIZERS ?= u_core_reset u_core_port_sync u_reg_file.u_request_sync u_port_reset u_port_core_sync \
  u_reg_port.u_answer_sync
export CTS_SYNCHRONIZER_BUFFER ?= sg13g2_buf_2
export CTS_PORT_TRIM ?= 0.015
export CTS_PORT_OFFSETS ?= smp -0.03 wgt 0.045
export CTS_CLOCK_DESCRIPTION ?= tests/clock/clock_release_2.0_cts.txt
export CTS_REFERENCE_PINS ?= tests/handoff/reference_pins_release_2.0.txt
export CTS_MEMORY_LEAD ?= 0.7
export CTS_MEMORY_HEAD ?= sg13g2_buf_8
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

$(eval $(call flow_stage,10,cts,9_detail_place,flow/cts.tcl scripts/clock_report.tcl $(CTS_CLOCK_DESCRIPTION) $(CTS_REFERENCE_PINS) $(ROUTE_STAGE_FILES),flow/cts.tcl,FLOW_THREADS=$(ROUTE_THREADS)))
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
