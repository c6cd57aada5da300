# Scan shift simulation

SCAN_LAYOUT ?= build/flow/9_detail_place.odb
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(SCAN_DIR)/mwf_engine_placed.v
KIT_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,256x32 512x64 256x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: scan-sim

# Write the stitched layout's netlist
$(SCAN_DIR)/mwf_engine_placed.v: $(SCAN_LAYOUT) tests/scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	SCAN_LAYOUT=$(SCAN_LAYOUT) SCAN_NETLIST=$@ $(PNR) -no_init -exit tests/scan/write_netlist.tcl

# Shift a pattern through every chain of the stitched netlist
scan-sim: SHELL := /bin/bash
scan-sim: .SHELLFLAGS := -o pipefail -c
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv
	@mkdir -p $(SCAN_DIR)
	$(SIM) $(SIM_FLAGS) +define+FUNCTIONAL $(SCAN_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
		$(SIM_TOP) scan_shift_tb +chains=$(SCAN_CHAINS) 2>&1 | tee $(SCAN_DIR)/scan_sim.log
