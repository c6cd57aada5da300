# Extra bench runs in the four-state simulator

# The extra bench's monitors are bound to the kit's cells, and the sign-off
# command's fault check reruns only the main bench. Each run of the extra bench
# can also be run here on the RTL, so that a fault planted for it is checked
# by command. The run fails unless its log ends in BENCH PASS.
EXTRA_DIR := build/extra
EXTRA_TEST ?= memtest_faults
EXTRA_FILES := tb/mwf_engine_tb.sv tb/mwf_unit_clocks.sv tb/mwf_memory_watch.sv

.PHONY: extra-bench

extra-bench: SHELL := /bin/bash
extra-bench: .SHELLFLAGS := -o pipefail -c
extra-bench: $(DESIGN_RTL) $(EXTRA_FILES)
	@mkdir -p $(EXTRA_DIR)
	$(SIM) $(SIM_FLAGS) +define+FUNCTIONAL $(XPROP_MODELS) $(DESIGN_RTL) $(EXTRA_FILES) \
		$(SIM_TOP) mwf_engine_tb +test=$(EXTRA_TEST) 2>&1 | tee $(EXTRA_DIR)/$(EXTRA_TEST).log
	tail -n 1 $(EXTRA_DIR)/$(EXTRA_TEST).log | grep -qx "BENCH PASS"
