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

# ----------------------------------------------------------------------
# Interface groups and buses
# ----------------------------------------------------------------------

# The partition's interface groups and the bus plan's buses in flat
# timing of mode func: setup and hold at the slow and fast corners, each
# a session, reading the same sign-off folders as make flat. The target
# fails if a group or bus has no constrained path or a worst path has no
# top-level segment.
FLAT_INTERFACE_RUNS = func-slow func-fast

.PHONY: flat-interfaces $(addprefix flat-interfaces-,$(FLAT_INTERFACE_RUNS))

flat-interfaces: $(addprefix flat-interfaces-,$(FLAT_INTERFACE_RUNS))

$(addprefix flat-interfaces-,$(FLAT_INTERFACE_RUNS)): flat-interfaces-%:
	mkdir -p $(FLAT_WORK)/interfaces
	FLAT_WORK=$(FLAT_WORK)/interfaces FLAT_INTERFACES=1 $(call flat_run,$*) $(FLAT_STA) \
	    > $(FLAT_WORK)/interfaces/$*.log || true
	grep -q '^INTERFACES DONE .* .*' $(FLAT_WORK)/interfaces/$*.log
	! grep -q '^INTERFACES FAIL' $(FLAT_WORK)/interfaces/$*.log
	grep '^INTERFACE \|^BUS ' $(FLAT_WORK)/interfaces/$*.log

# The same groups in the partition alone, on its sign-off netlist and
# parasitics under its own constraints
PORT_INTERFACE_CORNERS = slow fast

.PHONY: port-interfaces $(addprefix port-interfaces-,$(PORT_INTERFACE_CORNERS))

port-interfaces: $(addprefix port-interfaces-,$(PORT_INTERFACE_CORNERS))

$(addprefix port-interfaces-,$(PORT_INTERFACE_CORNERS)): port-interfaces-%:
	mkdir -p $(FLAT_WORK)/interfaces
	PORT_CORNER=$* sta -no_splash -threads $(FLAT_THREADS) -exit $(CURDIR)/scripts/port_interfaces.tcl \
	    | tee $(FLAT_WORK)/interfaces/port-$*.log
	grep -q '^PORT INTERFACES DONE $*' $(FLAT_WORK)/interfaces/port-$*.log

# The reports must fail on a group that names no pin (flat, on the
# development netlists) and on a missing partition sign-off folder
.PHONY: interfaces-case
interfaces-case: $(FLAT_DEV_PORT)
	mkdir -p $(FLAT_WORK)/interfaces_case
	FLAT_WORK=$(FLAT_WORK)/interfaces_case FLAT_INTERFACES=1 \
	  FLAT_INTERFACE_GROUPS='receive {rx_*} unknown {no_such_pin*}' \
	  $(call flat_run,func-slow) $(FLAT_DEV_STA) > $(FLAT_WORK)/interfaces_case/flat.log || true
	grep -q '^INTERFACES FAIL: group unknown has no pins' $(FLAT_WORK)/interfaces_case/flat.log
	! PORT_RUN=$(FLAT_WORK)/interfaces_case/missing PORT_CORNER=slow \
	  sta -no_splash -threads 1 -exit $(CURDIR)/scripts/port_interfaces.tcl > $(FLAT_WORK)/interfaces_case/port.log
	grep -q '^PORT INTERFACES FAIL: missing ' $(FLAT_WORK)/interfaces_case/port.log
