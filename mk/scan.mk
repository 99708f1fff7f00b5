SCAN = build/scan
SCAN_THREADS ?= 4

# STAGE is the stage runner in the Makefile, so only a STAGE given on the
# command line picks the databases here
ifeq ($(origin STAGE),command line)
SCAN_STAGE ?= $(STAGE)
endif
SCAN_STAGE ?= 3_place
SCAN_SHIFT = python3 scripts/scan_shift.py --stage $(SCAN_STAGE) --work $(SCAN) --threads $(SCAN_THREADS)

# Icarus keeps X on the lane and is quicker there. The top with its lanes
# would take Icarus far too long, so it runs on Verilator from two random
# initial states.
SCAN_LANE_SIMULATOR ?= icarus
SCAN_TOP_SIMULATOR ?= verilator
SCAN_BAD_CHAIN = 3

.PHONY: scan-shift-lane scan-shift-top scan-shift-bad

scan-shift-lane:
	$(SCAN_SHIFT) --level sid_lane --simulator $(SCAN_LANE_SIMULATOR)

scan-shift-top:
	$(SCAN_SHIFT) --level sid_engine --simulator $(SCAN_TOP_SIMULATOR)

# Two breaks in a copy of the lane database. The open SI must stop the trace.
# The SE tied low leaves a chain that traces, and both simulators must see it.
scan-shift-bad:
	@mkdir -p $(SCAN)/bad
	@for fault in open_si se_low; do \
	  env SCAN_GOOD=$(LANE)/$(SCAN_STAGE).odb SCAN_BAD=$(SCAN)/bad/$$fault.odb SCAN_FAULT=$$fault SCAN_CHAIN=$(SCAN_BAD_CHAIN) \
	    openroad -no_init -exit -threads 2 tests/cases/scan_shift/break_chain.tcl > $(SCAN)/bad/$$fault.log 2>&1 \
	    || { cat $(SCAN)/bad/$$fault.log; exit 1; }; \
	done
	@$(call expect_failure,$(SCAN_SHIFT) --level sid_lane --database $(SCAN)/bad/open_si.odb --name bad_open_si,$(SCAN)/bad/open_si_check.log,'chain $(SCAN_BAD_CHAIN) could not be traced')
	@for simulator in icarus verilator; do \
	  ( $(call expect_failure,$(SCAN_SHIFT) --level sid_lane --simulator $$simulator --database $(SCAN)/bad/se_low.odb --name bad_se_low_$$simulator,$(SCAN)/bad/se_low_$$simulator.log,'^chain $(SCAN_BAD_CHAIN) ([a-z0-9 -]*): [1-9]') ) \
	    || exit 1; \
	done
