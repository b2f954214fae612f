# ----------------------------------------------------------------------
# Makefile
# Kenton-HRE build targets
# ----------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

FLOW_HOME    ?= /opt/orfs/flow
HEADER_LANES ?= 2
NUM_CORES    ?= 8
PYTHON_EXE   ?= python3
RTL_DIR      ?= $(CURDIR)/rtl

# Flip-flops without a scan twin stay out of the netlist. The platform sets
# its own list, so the whole list goes on the flow's command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                 DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# ----------------------------------------------------------------------
# Partition hre_port
# ----------------------------------------------------------------------

PORT_WORK    = $(CURDIR)/build/hre_port
PORT_VARIANT = lanes$(HEADER_LANES)
PORT_RESULTS = $(PORT_WORK)/results/asap7/hre_port/$(PORT_VARIANT)
PORT_REPORTS = $(PORT_WORK)/reports/asap7/hre_port/$(PORT_VARIANT)

PORT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/hre_port/config.mk \
            WORK_HOME=$(PORT_WORK) FLOW_VARIANT=$(PORT_VARIANT) \
            HEADER_LANES=$(HEADER_LANES) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(DONT_USE_CELLS)"

# An own script in the flow's environment: script, log name, variables
port_script = $(PORT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) $(3)

port_image = IMAGE_DB=$(PORT_RESULTS)/$(1).odb IMAGE_SHAPES=$(PORT_REPORTS)/$(1).shapes \
             openroad -exit -no_init $(CURDIR)/flow/scripts/save_images.tcl && \
             $(PYTHON_EXE) $(CURDIR)/flow/scripts/save_images.py \
             --shapes $(PORT_REPORTS)/$(1).shapes --png $(PORT_REPORTS)/$(1).png

.PHONY: port-synth port-floorplan port-place port-cts port-route port-final port-views \
        port-check port-check-case port-clean

port-synth:
	$(PORT_FLOW) synth
	$(call port_script,cell_count,1_3_cell_count)

port-floorplan: port-synth
	$(PORT_FLOW) floorplan
	$(call port_image,2_floorplan)

port-place: port-floorplan
	$(PORT_FLOW) place
	$(call port_script,place_gate,3_6_place_gate_func,SIGNOFF_MODE=func)
	$(call port_script,place_gate,3_6_place_gate_shift,SIGNOFF_MODE=shift)
	$(call port_script,cell_count,3_7_cell_count,COUNT_STAGE=3_place)
	$(call port_image,3_place)

port-cts: port-place
	$(PORT_FLOW) cts
	$(call port_image,4_cts)

port-route: port-cts
	$(PORT_FLOW) route

port-final: port-route
	$(PORT_FLOW) finish
	$(call port_script,cell_count,6_8_cell_count,COUNT_STAGE=6_final)
	$(call port_image,6_final)

# ----------------------------------------------------------------------
# Hold ECO of hre_port
# ----------------------------------------------------------------------

# Delay cells on the routed partition, in a variant of its own, for every
# endpoint under the margin (ps of hold slack at the fast corner). The stage
# times the routed database with sign-off's own parasitics, which a
# parasitics-only sign-off run of the routed variant writes first.
PORT_ECO_VARIANT     = $(PORT_VARIANT)_eco
PORT_ECO_RESULTS     = $(PORT_WORK)/results/asap7/hre_port/$(PORT_ECO_VARIANT)
PORT_ECO_SIGNOFF     = $(CURDIR)/build/signoff/hre_port_route
PORT_ECO_PARASITICS  = $(PORT_ECO_SIGNOFF)/parasitics
# The margin was 6 ps up to R31, whose sign-off read +4.9 ps after the
# ECO's full reroute, under the +5.5 ps that the partition keeps: 8 ps
# leaves the reroute 2.5 ps.
PORT_ECO_HOLD_MARGIN = 8
PORT_ECO_SETUP_RESERVE = 30

# Slew: the ASAP7 libraries' default limit, which sign-off holds every pin
# to, and the share of it kept as margin (percent)
PORT_ECO_SLEW_LIMIT  = 320
PORT_ECO_SLEW_MARGIN = 10
PORT_ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_R

# Clock trim of the partition-to-partition buses on sign-off's parasitics
# (clock_trim.tcl, delay_run): the least that a move must lower the worst
# register pair (ps), the most moves, and the slew limit (ps, slow corner)
# at the loads of a moved cell. The first form, Vt swaps on group means,
# was taken out after trial R30: it made the receive branch 17 ps earlier
# (flat setup -0.7 ps on rx_valid into receive_start) and left the core
# bus's route-field pairs at -32.9 ps, since it read no register pair.
# Setup on the data inputs (input_recover.tcl): the reserve wanted at the
# slow corner (ps), the hold kept above the margin at both corners (ps),
# and the most swaps. Flat timing read rx_valid into receive_start 120.6
# ps below the partition alone in R31 (+100.3 alone, -20.3 flat) and the
# receive group's hold 12 ps below; the reserve is that loss and the
# setup reserve of the hold repair, the hold reserve that loss and 8 ps.
PORT_ECO_INPUT_RESERVE      = 150
PORT_ECO_INPUT_HOLD_RESERVE = 20
PORT_ECO_INPUT_MOVES        = 20

PORT_ECO_TRIM_STEP   = 0.5
PORT_ECO_TRIM_MOVES  = 6
PORT_ECO_TRIM_SLEW   = 45

PORT_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/hre_port/config.mk \
                WORK_HOME=$(PORT_WORK) FLOW_VARIANT=$(PORT_ECO_VARIANT) \
                HEADER_LANES=$(HEADER_LANES) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: port-eco
port-eco: port-final
	signoff run signoff/hre_port.toml --only parasitics -D variant=$(PORT_VARIANT) --out $(PORT_ECO_SIGNOFF)
	mkdir -p $(PORT_ECO_RESULTS)
	cp $(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_2_yosys.sdc $(PORT_RESULTS)/6_final.sdc $(PORT_ECO_RESULTS)/
	cp $(PORT_RESULTS)/6_final.sdc $(PORT_ECO_RESULTS)/6_1_fill.sdc
	$(PORT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_hold_eco.tcl RUN_LOG_NAME_STEM=6_0_hold_eco \
	    ECO_SOURCE_RESULTS=$(PORT_RESULTS) ECO_PARASITICS=$(PORT_ECO_PARASITICS) \
	    ECO_HOLD_MARGIN=$(PORT_ECO_HOLD_MARGIN) ECO_SETUP_RESERVE=$(PORT_ECO_SETUP_RESERVE) \
	    ECO_SLEW_LIMIT=$(PORT_ECO_SLEW_LIMIT) ECO_SLEW_MARGIN=$(PORT_ECO_SLEW_MARGIN) \
	    ECO_SLEW_BUFFER=$(PORT_ECO_SLEW_BUFFER) \
	    ECO_TRIM_STEP=$(PORT_ECO_TRIM_STEP) ECO_TRIM_MOVES=$(PORT_ECO_TRIM_MOVES) \
	    ECO_TRIM_SLEW=$(PORT_ECO_TRIM_SLEW) \
	    ECO_INPUT_RESERVE=$(PORT_ECO_INPUT_RESERVE) ECO_INPUT_HOLD_RESERVE=$(PORT_ECO_INPUT_HOLD_RESERVE) \
	    ECO_INPUT_MOVES=$(PORT_ECO_INPUT_MOVES)
	$(PORT_ECO_FLOW) do-6_report do-gds

# Hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC.
# The timing views read sign-off's extracted parasitics of the ECO's
# database, which a parasitics-only sign-off run writes first.
PORT_VIEWS         = $(CURDIR)/build/views/hre_port
PORT_VIEWS_SIGNOFF = $(CURDIR)/build/signoff/hre_port_views

port-views: port-eco
	signoff run signoff/hre_port.toml --only parasitics --out $(PORT_VIEWS_SIGNOFF)
	$(MAKE) --no-print-directory port-abstract ABSTRACT_STAGE=6_final ABSTRACT_SOURCE=$(PORT_ECO_RESULTS) \
	    ABSTRACT_SPEF_DIR=$(PORT_VIEWS_SIGNOFF)/parasitics
	rm -rf $(PORT_VIEWS)
	mkdir -p $(PORT_VIEWS)
	cp $(PORT_ECO_RESULTS)/6_final.{gds,v,sdc,spef} $(PORT_VIEWS)/
	cp $(ABSTRACT_RESULTS)/hre_port.lef $(ABSTRACT_RESULTS)/hre_port_{slow,typical,fast}.lib $(PORT_VIEWS)/

port-check:
	CHECK_DB=$(PORT_RESULTS)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/hre_port/config.mk \
	    openroad -exit -no_init -threads $(NUM_CORES) $(CURDIR)/scripts/check_floorplan.tcl

# The check must reject a placed partition with a mirrored SRAM and a pin off its mirror track
port-check-case:
	mkdir -p $(PORT_WORK)/cases
	CASE_SOURCE_DB=$(PORT_RESULTS)/3_place.odb CASE_DB=$(PORT_WORK)/cases/floorplan_mirrored_sram.odb \
	    openroad -exit -no_init $(CURDIR)/tests/cases/floorplan_mirrored_sram.tcl
	! CHECK_DB=$(PORT_WORK)/cases/floorplan_mirrored_sram.odb CHECK_CONFIG=$(CURDIR)/flow/hre_port/config.mk \
	    openroad -exit -no_init -threads $(NUM_CORES) $(CURDIR)/scripts/check_floorplan.tcl

port-clean:
	rm -rf $(PORT_WORK)/{logs,objects,reports,results}/asap7/hre_port/$(PORT_VARIANT)

# ----------------------------------------------------------------------
# Top kenton_hre
# ----------------------------------------------------------------------

include flow/kenton_hre/top.mk

TOP_RESULTS = $(TOP_WORK)/results/asap7/kenton_hre/base

include scripts/targets.mk
include scripts/flat.mk
include scripts/scan_top.mk
include scripts/power.mk
include scripts/views.mk

# ----------------------------------------------------------------------
# Both levels
# ----------------------------------------------------------------------

.PHONY: place model-test function function-port function-top early early-port early-top ci \
        signoff signoff-port signoff-top layout

# Every placed database and picture from a clean checkout
place: port-place port-check
	$(MAKE) --no-print-directory port-abstract
	$(MAKE) --no-print-directory top-place

model-test:
	python3 -m unittest model.test_model

# Both levels to GDS: the routed partition and its views, then the top
# with all eight instances on those views and its hold ECO, which sign-off
# and the final checks read
layout: port-views
	$(MAKE) --no-print-directory top-eco

# Full sign-off of both levels, then the project's own checks on the
# final databases. The top's run needs the partition's report.
# A whole run writes its figures to runs/signoff.csv
SIGNOFF_ARGS ?= --record

signoff-port:
	signoff run signoff/hre_port.toml $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/kenton_hre.toml $(SIGNOFF_ARGS)

# Every step runs, and the target fails if any of them failed. The
# partition's sign-off runs beside the top's layout, which needs only the
# partition's views; the top's sign-off waits for both. The hand-off views,
# which extract the final databases in sign-off runs of their own, are
# built beside the top's sign-off and the final checks; flat timing reads
# the top's sign-off parasitics, so the final checks follow the sign-off.
SIGNOFF_PORT_LOG  = $(CURDIR)/build/signoff_port.log
SIGNOFF_VIEWS_LOG = $(CURDIR)/build/signoff_views.log

signoff: port-views
	mkdir -p $(dir $(SIGNOFF_PORT_LOG))
	status=0; \
	$(MAKE) --no-print-directory signoff-port > $(SIGNOFF_PORT_LOG) 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory top-eco || layout=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_PORT_LOG); \
	if [ -n "$$layout" ]; then echo "signoff: the top's layout failed"; exit 1; fi; \
	$(MAKE) --no-print-directory views > $(SIGNOFF_VIEWS_LOG) 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	wait $$views || status=1; \
	cat $(SIGNOFF_VIEWS_LOG); \
	$(MAKE) --no-print-directory views-case || status=1; \
	$(MAKE) --no-print-directory views-derates || status=1; \
	$(MAKE) --no-print-directory views-derates-case || status=1; \
	exit $$status

.PHONY: final-checks
final-checks:
	status=0; \
	$(MAKE) --no-print-directory -k -j3 flat FLAT_THREADS=2 || status=1; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory -k targets TARGETS_PORT_DB=$(PORT_ECO_RESULTS)/6_final.odb \
	    TARGETS_TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory channel-wires CHANNEL_WIRES_DEF=$(TOP_ECO_RESULTS)/6_final.def || status=1; \
	$(MAKE) --no-print-directory scan-shift-top SCAN_TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb \
	    SCAN_PORT_DB=$(PORT_ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory power || status=1; \
	exit $$status

# Testbench, coverage and mutants at each level
function: function-port function-top

function-port:
	signoff run signoff/hre_port.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_port

function-top:
	signoff run signoff/kenton_hre.toml --only lock,design,bench,coverage,mutants --out build/signoff/function_top

# Equivalence at the partition's pins of the surviving mutants in its RTL,
# sign-off's draw at both levels, under each mutant's shortest reset pulse
MUTANT_PROOFS      = port-18 port-98 top-21
MUTANT_PROOFS_WORK = $(CURDIR)/build/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-case

# One proof a job, each on one thread
mutant-proofs:
	$(MAKE) --no-print-directory -k -j3 $(addprefix mutant-proof-,$(MUTANT_PROOFS))

mutant-proof-%:
	$(PYTHON_EXE) scripts/mutant_proof.py --mutant $* --work $(MUTANT_PROOFS_WORK)/$*

# With one-cycle reset pulses allowed, top-21 must differ at the pins
mutant-proofs-case:
	mkdir -p $(MUTANT_PROOFS_WORK)
	! $(PYTHON_EXE) scripts/mutant_proof.py --mutant top-21 --reset-cycles 1 \
	    --work $(MUTANT_PROOFS_WORK)/case > $(MUTANT_PROOFS_WORK)/case.log
	grep 'top-21 differs at the pins' $(MUTANT_PROOFS_WORK)/case.log

# Constraints and taps before routing: the partition on its placed
# database, the top on its synthesized netlist. Both need the placed
# partition, and the top also its abstract.
early: early-port early-top

early-port:
	signoff run signoff/hre_port.toml --early $(PORT_RESULTS)/3_place.odb --out build/signoff/early_port

early-top:
	signoff run signoff/kenton_hre.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# The test command: the model's self-test, the four-state reset check
# and the partition's table reset test, each with its failing case, then
# the function checks of both levels
# beside the flow, which places the partition, holds it to the
# floorplan targets, shifts through every scan chain, shows both checks
# failing on their bad cases, and runs the early checks of both levels
ci: model-test
	$(MAKE) --no-print-directory -j1 fourstate
	$(MAKE) --no-print-directory -j1 fourstate-case
	$(MAKE) --no-print-directory -j1 table-reset
	$(MAKE) --no-print-directory -j1 table-reset-case
	$(MAKE) --no-print-directory -j4 function-port function-top ci-flow ci-latency

.PHONY: ci-latency
ci-latency:
	$(MAKE) --no-print-directory -j1 latency
	$(MAKE) --no-print-directory -j1 latency-case

.PHONY: ci-flow
ci-flow:
	$(MAKE) --no-print-directory -j1 port-place
	$(MAKE) --no-print-directory -j1 port-check
	$(MAKE) --no-print-directory -j1 port-check-case
	$(MAKE) --no-print-directory -j1 scan-shift
	$(MAKE) --no-print-directory -j1 scan-shift-case
	$(MAKE) --no-print-directory -j1 early-port
	$(MAKE) --no-print-directory -j1 port-abstract
	$(MAKE) --no-print-directory -j1 port-abstract-case
	$(MAKE) --no-print-directory -j1 channel-wires-case
	$(MAKE) --no-print-directory -j1 slvt TARGETS_TOP_DB=
	$(MAKE) --no-print-directory -j1 slvt-case
	$(MAKE) --no-print-directory -j1 utilization
	$(MAKE) --no-print-directory -j1 utilization-case
	$(MAKE) --no-print-directory -j1 top-floorplan
	$(MAKE) --no-print-directory -j1 early-top
	$(MAKE) --no-print-directory -j1 channels TARGETS_TOP_DB=$(TOP_RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory -j1 channels-case TARGETS_TOP_DB=$(TOP_RESULTS)/2_floorplan.odb
	$(MAKE) --no-print-directory -j1 flat-case
	$(MAKE) --no-print-directory -j1 interfaces-case

# ----------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------

FOURSTATE_WORK = $(CURDIR)/build/fourstate
FOURSTATE_CASE = $(FOURSTATE_WORK)/case

.PHONY: fourstate fourstate-case

fourstate:
	FLOW_HOME=$(FLOW_HOME) FOURSTATE_WORK=$(FOURSTATE_WORK) scripts/fourstate.sh $(RTL_DIR)

# The check must report BVALID unknown once its reset is removed
fourstate-case:
	rm -rf $(FOURSTATE_CASE)
	mkdir -p $(FOURSTATE_CASE)
	cp -r $(RTL_DIR) $(FOURSTATE_CASE)/rtl
	patch -s -d $(FOURSTATE_CASE) -p1 < tests/cases/fourstate_bad_reset.patch
	! FLOW_HOME=$(FLOW_HOME) FOURSTATE_WORK=$(FOURSTATE_CASE) scripts/fourstate.sh $(FOURSTATE_CASE)/rtl
	grep -q '^UNKNOWN s_axi_bvalid ' $(FOURSTATE_CASE)/sim.log
	grep -qx 'FOURSTATE FAIL' $(FOURSTATE_CASE)/sim.log

# ----------------------------------------------------------------------
# Partition table pins across core resets
# ----------------------------------------------------------------------

TABLE_RESET_WORK = $(CURDIR)/build/table_reset
TABLE_RESET_CASE = $(TABLE_RESET_WORK)/case

.PHONY: table-reset table-reset-case

table-reset:
	FLOW_HOME=$(FLOW_HOME) TABLE_RESET_WORK=$(TABLE_RESET_WORK) scripts/table_reset.sh $(RTL_DIR)

# The test must see a row's word on tbl_rdata without tbl_ack once the
# reset no longer clears it
table-reset-case:
	rm -rf $(TABLE_RESET_CASE)
	mkdir -p $(TABLE_RESET_CASE)
	cp -r $(RTL_DIR) $(TABLE_RESET_CASE)/rtl
	patch -s -d $(TABLE_RESET_CASE) -p1 < tests/cases/table_reset_data_kept.patch
	! FLOW_HOME=$(FLOW_HOME) TABLE_RESET_WORK=$(TABLE_RESET_CASE) scripts/table_reset.sh $(TABLE_RESET_CASE)/rtl
	grep -q '^ERROR cycle [0-9]*: tbl_rdata [0-9a-f]* while tbl_ack is 0 in cycle q+4, .* read, rst_n falling in cycle q+2,' \
	    $(TABLE_RESET_CASE)/sim.log
	grep -qx 'TABLE_RESET FAIL' $(TABLE_RESET_CASE)/sim.log

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

SCAN_WORK = $(CURDIR)/build/scan_shift
SCAN_CASE = $(SCAN_WORK)/cases

.PHONY: scan-shift scan-shift-case

scan-shift:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(PORT_RESULTS)/3_place.odb $(SCAN_WORK)

# The simulation must reject a placed partition with chain 2 cut and tied low
scan-shift-case:
	mkdir -p $(SCAN_CASE)
	CASE_SOURCE_DB=$(PORT_RESULTS)/3_place.odb CASE_DB=$(SCAN_CASE)/scan_broken_chain.odb \
	    openroad -exit -no_init $(CURDIR)/tests/cases/scan_broken_chain.tcl
	! FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh $(SCAN_CASE)/scan_broken_chain.odb $(SCAN_CASE)/run | tee $(SCAN_CASE)/check.log
	grep -q '^SCAN FAIL chain 2: ' $(SCAN_CASE)/check.log
