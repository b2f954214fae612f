# ----------------------------------------------------------------------
# flat.mk
# Flat timing and partition skew targets
# ----------------------------------------------------------------------

HEADER_LANES     ?= 2
FLAT_WORK         = $(CURDIR)/build/flat
FLAT_THREADS     ?= 2
FLAT_SKEW_BAR_PS ?= 30
FLAT_RUNS         = func-slow func-typical func-fast shift-slow shift-typical shift-fast

FLAT_STA = FLAT_SKEW_BAR_PS=$(FLAT_SKEW_BAR_PS) \
           sta -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/flat_timing.tcl

flat_run = FLAT_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CORNER=$(word 2,$(subst -, ,$(1)))

.PHONY: flat flat-dev flat-case flat-skew-case $(addprefix flat-,$(FLAT_RUNS)) $(addprefix flat-dev-,$(FLAT_RUNS))

# ----------------------------------------------------------------------
# Sign-off netlists and parasitics
# ----------------------------------------------------------------------

# One session a mode and corner, each reading build/signoff/hre_port and
# build/signoff/kenton_hre
flat: $(addprefix flat-,$(FLAT_RUNS))

$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	mkdir -p $(FLAT_WORK)
	FLAT_WORK=$(FLAT_WORK) $(call flat_run,$*) $(FLAT_STA) | tee $(FLAT_WORK)/$*.log

# ----------------------------------------------------------------------
# Development netlists
# ----------------------------------------------------------------------

# The placed partition and the synthesized top, without parasitics or a
# clock tree. These runs never pass.
FLAT_DEV_PORT_DB ?= $(CURDIR)/build/hre_port/results/asap7/hre_port/lanes$(HEADER_LANES)/3_place.odb
FLAT_DEV_TOP     ?= $(CURDIR)/build/kenton_hre/results/asap7/kenton_hre/base/1_2_yosys.v
FLAT_DEV_PORT     = $(FLAT_WORK)/hre_port_3_place.v
FLAT_DEV_STA      = FLAT_DEVELOPMENT=1 FLAT_PORT_NETLIST=$(FLAT_DEV_PORT) FLAT_TOP_NETLIST=$(FLAT_DEV_TOP) $(FLAT_STA)

$(FLAT_DEV_PORT): $(FLAT_DEV_PORT_DB)
	mkdir -p $(FLAT_WORK)
	cp $< $(FLAT_WORK)/hre_port_3_place.odb
	echo 'read_db $(FLAT_WORK)/hre_port_3_place.odb; write_verilog $@' > $(FLAT_WORK)/write_netlist.tcl
	openroad -exit -no_init -threads 1 $(FLAT_WORK)/write_netlist.tcl

flat-dev: $(addprefix flat-dev-,$(FLAT_RUNS))

$(addprefix flat-dev-,$(FLAT_RUNS)): flat-dev-%: $(FLAT_DEV_PORT)
	mkdir -p $(FLAT_WORK)/dev
	FLAT_WORK=$(FLAT_WORK)/dev $(call flat_run,$*) $(FLAT_DEV_STA) | tee $(FLAT_WORK)/dev/$*.log

# The run must stop on a stale partition SPEF, a missing one and a
# partition SPEF given for the top
flat-case: $(FLAT_DEV_PORT)
	mkdir -p $(FLAT_WORK)/case
	! FLAT_WORK=$(FLAT_WORK)/case FLAT_SPEF_top=$(CURDIR)/tests/cases/flat_stale_port.spef \
	  FLAT_SPEF_u_port3=$(CURDIR)/tests/cases/flat_stale_port.spef \
	  FLAT_SPEF_u_port5=$(FLAT_WORK)/case/missing.spef \
	  $(call flat_run,func-slow) $(FLAT_DEV_STA) | tee $(FLAT_WORK)/case/flat.log
	grep -q "^Parasitics: SPEF of top is for design 'hre_port', not kenton_hre" $(FLAT_WORK)/case/flat.log
	grep -q '^Parasitics: SPEF of u_port3 gives [0-9]* warnings' $(FLAT_WORK)/case/flat.log
	grep -q '^Parasitics: missing SPEF of u_port5' $(FLAT_WORK)/case/flat.log
	grep -q '^Parasitics: [0-9]* drivers in top, u_port3, u_port5 not fully annotated' $(FLAT_WORK)/case/flat.log
	grep -q '^FLAT FAIL func slow: parasitics' $(FLAT_WORK)/case/flat.log

# The skew check must reject a partition whose feedthrough registers are
# clocked late. It needs a partition database with its clock tree.
FLAT_CASE_PORT_DB ?= $(CURDIR)/build/hre_port/results/asap7/hre_port/lanes$(HEADER_LANES)/4_cts.odb
FLAT_CASE_PORT     = $(FLAT_WORK)/skew_case/hre_port_late_branch.v

flat-skew-case:
	mkdir -p $(FLAT_WORK)/skew_case
	CASE_SOURCE_DB=$(FLAT_CASE_PORT_DB) CASE_NETLIST=$(FLAT_CASE_PORT) \
	    openroad -exit -no_init -threads 1 $(CURDIR)/tests/cases/flat_late_branch.tcl
	! FLAT_WORK=$(FLAT_WORK)/skew_case FLAT_DEVELOPMENT=1 FLAT_PROPAGATED=1 \
	  FLAT_PORT_NETLIST=$(FLAT_CASE_PORT) FLAT_TOP_NETLIST=$(FLAT_DEV_TOP) \
	  $(call flat_run,func-slow) $(FLAT_STA) | tee $(FLAT_WORK)/skew_case/flat.log
	grep -q '^Skew: u_port0 ft to u_port1 skew -' $(FLAT_WORK)/skew_case/flat.log
	grep -q '^Skew: u_port0 core to u_port1 skew ' $(FLAT_WORK)/skew_case/flat.log
	grep -q '^SKEW FAIL func slow: ' $(FLAT_WORK)/skew_case/flat.log
