# Clock tree report, release figures and idle estimate

CLOCK_DIR := build/clock
CLOCK_DB ?= $(FLOW_DIR)/final.odb
CLOCK_SPEF ?=
CLOCK_THREADS ?= 4
CLOCK_NAME = $(basename $(notdir $(CLOCK_DB)))
CLOCK_DESCRIPTION ?= tests/clock/clock_release_2.0.txt
CLOCK_REFERENCES ?= $(HANDOFF_REFERENCE_PINS)
CLOCK_SESSION = CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_FLOW_DIR=flow CLOCK_WORK=$(CLOCK_DIR) \
	CLOCK_REFERENCES=$(CLOCK_REFERENCES) FLOW_THREADS=$(CLOCK_THREADS)

.PHONY: clock_report clock_description clock_bad_sync clock_idle_split clock_estimate

# Report the trunk, synchronizers, port groups and memories of a layout
# The report exits 3 when only port group or reference figures are off the
# release's, which the report lists as MISS and the target lets pass.
# clock_report runs every time, since its parasitics can change without a
# newer file. The report file's own rule serves the power figures.
CLOCK_REPORT_FILE = $(CLOCK_DIR)/$(CLOCK_NAME).clock.rpt

define clock_report_run
	@mkdir -p $(CLOCK_DIR)
	status=0; $(CLOCK_SESSION) CLOCK_REPORT=$(CLOCK_REPORT_FILE) CLOCK_DESCRIPTION=$(CLOCK_DESCRIPTION) \
	  $(PNR) -no_init -exit -log $(CLOCK_DIR)/$(CLOCK_NAME).clock.log scripts/clock_report.tcl || status=$$?; \
	  if [ $$status -eq 3 ] && tail -n 1 $(CLOCK_REPORT_FILE) | grep -q '^result MISS'; then \
	    echo "clock_report: figures off the release are listed as MISS in $(CLOCK_REPORT_FILE)"; status=0; fi; \
	  exit $$status
endef

clock_report:
	$(clock_report_run)

$(CLOCK_REPORT_FILE): $(CLOCK_DB) $(CLOCK_SPEF) scripts/clock_report.tcl $(CLOCK_DESCRIPTION) $(CLOCK_REFERENCES)
	$(clock_report_run)

# Describe a release's clock figures for the comparison
# make clock_description CLOCK_DB=... CLOCK_SPEF=... RELEASE=... writes the
# committed description from a release's routed layout. CLOCK_STAGE=cts names
# the one of its clock tree stage, which the clock tree stage compares with,
# since placement-estimated arrivals run about 0.1 ns above the routed ones.
CLOCK_STAGE ?=

clock_description:
	@mkdir -p $(CLOCK_DIR)
	$(CLOCK_SESSION) CLOCK_REPORT=$(CLOCK_DIR)/$(CLOCK_NAME).description.rpt CLOCK_DESCRIPTION= \
	  CLOCK_WRITE=tests/clock/clock_release_$(RELEASE)$(if $(CLOCK_STAGE),_$(CLOCK_STAGE)).txt \
	  CLOCK_RELEASE=$(RELEASE) \
	  $(PNR) -no_init -exit -log $(CLOCK_DIR)/$(CLOCK_NAME).description.log scripts/clock_report.tcl

# Move a synchronizer's second stage to a far leaf in a copy of a layout
# The clock report must fail on the copy.
CLOCK_SYNC ?= u_core_reset

clock_bad_sync:
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SYNC=$(CLOCK_SYNC) CLOCK_BAD_DB=$(CLOCK_DIR)/bad_sync.odb \
	  $(PNR) -no_init -exit tests/clock/move_sync_stage.tcl
	! $(MAKE) clock_report CLOCK_DB=$(CLOCK_DIR)/bad_sync.odb CLOCK_SPEF=

# Split a power run's clock power over the trunk
# The run's activity and the extracted parasitics are the power runs' own.
CLOCK_POWER_DIR ?= $(POWER_DIR)/routed
CLOCK_POWER_RUN ?= idle_after

clock_idle_split:
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(DESIGN_SDC) CLOCK_SPEF=$(CLOCK_POWER_DIR)/final.spef \
	  CLOCK_ACTIVITY=$(CLOCK_POWER_DIR)/$(CLOCK_POWER_RUN).saif CLOCK_SCOPE=$(POWER_SCOPE) \
	  CLOCK_POWER_REPORT=$(CLOCK_DIR)/$(CLOCK_NAME).$(CLOCK_POWER_RUN).rpt \
	  $(PNR) -no_init -exit -threads $(CLOCK_THREADS) tests/clock/clock_power.tcl

# Estimate a layout's idle power from its trunk
# The trunk toggles at the clock's rate over wires estimated from the
# placement. The rest of idle power is taken as release 2.0's: its standard
# cells drew CLOCK_IDLE_MW in the power run after traffic, CLOCK_IDLE_TRUNK_MW
# of it in the trunk's buffers with their nets (run clock-01).
CLOCK_IDLE_MW := 1.3261
CLOCK_IDLE_TRUNK_MW := 1.1507

clock_estimate:
	@mkdir -p $(CLOCK_DIR)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SDC=$(DESIGN_SDC) CLOCK_SPEF= CLOCK_ACTIVITY= \
	  CLOCK_IDLE_MW=$(CLOCK_IDLE_MW) CLOCK_IDLE_TRUNK_MW=$(CLOCK_IDLE_TRUNK_MW) \
	  CLOCK_POWER_REPORT=$(CLOCK_DIR)/$(CLOCK_NAME).estimate.rpt \
	  $(PNR) -no_init -exit -threads $(CLOCK_THREADS) tests/clock/clock_power.tcl
