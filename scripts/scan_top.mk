# ----------------------------------------------------------------------
# scan_top.mk
# Scan shift simulation of the top
# ----------------------------------------------------------------------

SCAN_TOP_WORK  = $(CURDIR)/build/scan_top
SCAN_TOP_CASE  = $(SCAN_TOP_WORK)/cases
SCAN_TOP_DB   ?= $(TOP_RESULTS)/3_place.odb
SCAN_PORT_DB  ?= $(PORT_RESULTS)/3_place.odb

.PHONY: scan-shift-top scan-shift-top-case

scan-shift-top:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_top.sh $(SCAN_TOP_DB) $(SCAN_PORT_DB) $(SCAN_TOP_WORK)/shift

# The simulation must reject a placed top with chain 33 cut and tied low
scan-shift-top-case:
	mkdir -p $(SCAN_TOP_CASE)
	CASE_SOURCE_DB=$(SCAN_TOP_DB) CASE_DB=$(SCAN_TOP_CASE)/scan_top_broken_chain.odb \
	    openroad -exit -no_init $(CURDIR)/tests/cases/scan_top_broken_chain.tcl
	! FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_top.sh $(SCAN_TOP_CASE)/scan_top_broken_chain.odb \
	    $(SCAN_PORT_DB) $(SCAN_TOP_CASE)/run | tee $(SCAN_TOP_CASE)/check.log
	grep -q '^SCAN FAIL chain 33: ' $(SCAN_TOP_CASE)/check.log
