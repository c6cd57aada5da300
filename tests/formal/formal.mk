# Proofs of the register file's status counters

FORMAL_DIR ?= $(BUILD)/formal
FORMAL_SOURCES := tests/formal/counters.sby tests/formal/reg_file_counters.sv tests/formal/clock_gate_cell.sv \
	rtl/mwf_sync.sv rtl/mwf_clock_gate.sv rtl/mwf_reg_file.sv

.PHONY: formal

# Prove the FRAMES and ERRORS counters and reach each wrap and saturation.
# The status of each task decides: a failed, unknown or missing result fails the target.
formal: SHELL := /bin/bash
formal: .SHELLFLAGS := -o pipefail -c
formal: $(FORMAL_SOURCES)
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	-sby -f --prefix $(FORMAL_DIR)/counters tests/formal/counters.sby prove cover 2>&1 | tee $(FORMAL_DIR)/counters.log
	@for task in prove cover; do \
	  if grep -q '^PASS ' $(FORMAL_DIR)/counters_$$task/status 2>/dev/null; then \
	    echo "FORMAL PASS counters $$task"; \
	  else \
	    echo "FORMAL FAIL counters $$task: $$(cat $(FORMAL_DIR)/counters_$$task/status 2>/dev/null || echo no status)"; exit 1; \
	  fi; \
	done
