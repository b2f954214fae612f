# ----------------------------------------------------------------------
# power.mk
# Idle to full-load power of both levels
# ----------------------------------------------------------------------

POWER_WORK        = $(CURDIR)/build/power
POWER_PORT_DESIGN ?= $(CURDIR)/build/hre_port/results/asap7/hre_port/lanes$(HEADER_LANES)_eco/6_final.odb
POWER_TOP_DESIGN  ?= $(CURDIR)/build/kenton_hre/results/asap7/kenton_hre/eco/6_final.odb
POWER_PORT_LEF    ?= $(CURDIR)/build/hre_port_abstract/results/asap7/hre_port/lanes$(HEADER_LANES)/hre_port.lef
POWER_CASE        = $(POWER_WORK)/case

POWER_RUN = FLOW_HOME=$(FLOW_HOME) POWER_TOP_DESIGN=$(POWER_TOP_DESIGN) POWER_PORT_LEF=$(POWER_PORT_LEF) \
            $(CURDIR)/scripts/power_ratio.sh

.PHONY: power power-case

power:
	POWER_PORT_DESIGN=$(POWER_PORT_DESIGN) $(POWER_RUN) $(POWER_WORK)/run

# The check must reject the partition with every clock gate tied open
power-case:
	mkdir -p $(POWER_CASE)
	CASE_SOURCE_DB=$(POWER_PORT_DESIGN) CASE_DB=$(POWER_CASE)/power_gates_open.odb \
	    openroad -exit -no_init $(CURDIR)/tests/cases/power_gates_open.tcl
	! POWER_PORT_DESIGN=$(POWER_CASE)/power_gates_open.odb $(POWER_RUN) $(POWER_CASE)/run | tee $(POWER_CASE)/check.log
	grep -q '^POWER FAIL idle ' $(POWER_CASE)/check.log
