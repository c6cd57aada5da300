# Four-state reset simulation

XPROP_DIR := build/xprop
XPROP_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_NETLIST ?= build/synth/mwf_engine.v
KIT_MODELS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
XPROP_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,256x32 512x64 256x64,$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: xprop xprop-rtl xprop-netlist

xprop: xprop-rtl xprop-netlist

# Check the control outputs from X after reset, on the RTL
xprop-rtl: SHELL := /bin/bash
xprop-rtl: .SHELLFLAGS := -o pipefail -c
xprop-rtl: $(XPROP_RTL) tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	$(SIM) $(SIM_FLAGS) +define+FUNCTIONAL $(XPROP_MODELS) $(XPROP_RTL) tests/xprop/xprop_tb.sv \
		$(SIM_TOP) xprop_tb 2>&1 | tee $(XPROP_DIR)/xprop_rtl.log

# The same on the synthesized netlist
xprop-netlist: SHELL := /bin/bash
xprop-netlist: .SHELLFLAGS := -o pipefail -c
xprop-netlist: $(XPROP_NETLIST) tests/xprop/xprop_tb.sv
	@mkdir -p $(XPROP_DIR)
	$(SIM) $(SIM_FLAGS) +define+FUNCTIONAL $(XPROP_MODELS) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv \
		$(SIM_TOP) xprop_tb 2>&1 | tee $(XPROP_DIR)/xprop_netlist.log
