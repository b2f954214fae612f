# ----------------------------------------------------------------------
# top.mk
# Build targets for the kenton_hre top and partition views
# ----------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
HEADER_LANES ?= 2
NUM_CORES    ?= 8
RTL_DIR      ?= $(CURDIR)/rtl

# Same list as the partition's; the platform overwrites its own, so the
# whole list goes on the flow's command line.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# The abstract is written from the partition's placed database, one corner
# a session: with several corners loaded, every view gets the slow
# clock-to-output. Its SDC loses set_driving_cell first, because
# write_timing_model would count the port driver into every arc.
ABSTRACT_STAGE   ?= 3_place
ABSTRACT_CORNERS ?= slow typical fast
ABSTRACT_SOURCE  ?= $(CURDIR)/build/hre_port/results/asap7/hre_port/lanes$(HEADER_LANES)
ABSTRACT_WORK     = $(CURDIR)/build/hre_port_abstract
ABSTRACT_RESULTS  = $(ABSTRACT_WORK)/results/asap7/hre_port/lanes$(HEADER_LANES)
ABSTRACT_LOG      = $(ABSTRACT_WORK)/logs/asap7/hre_port/lanes$(HEADER_LANES)/generate_abstract.log

# Views of the routed partition read sign-off's extracted parasitics of the
# same database, the corner's own file in each session (SS, TT and FF for
# slow, typical and fast). Without a SPEF the flow estimates the wires from
# placement, which put the views' input constraints 70 ps off (R23's
# views: setup -27 to +70 ps, hold -69 to +27 ps against extracted wires).
ABSTRACT_SPEF_DIR ?=

# The views are scalar: each input's setup is characterised at one input
# transition (ps), its hold at none, so that both are safe below it. The
# control inputs, which the top drives from its own logic, take that
# transition as a limit in each view, which the top's repair meets and
# sign-off's slew check reads (R23: the core reset reached u_port2 at
# 197 ps and its first cell, a hold delay cell, took 238 ps in place of
# 125). The receive and feedthrough inputs keep no limit: feedthrough
# wires cross a column channel, where no repeater stands; flat timing
# reads them at their own transition.
ABSTRACT_INPUT_SLEW   = 60

# The clock pin is characterised at the transition that the top's tree
# delivers there (R23: 15 ps at the slow corner, 10 ps at the fast one);
# with none, the views read the partition's tree up to 7 ps early.
ABSTRACT_CLOCK_SLEW   = 15
ABSTRACT_LIMITED_PINS = rst_n pipe_clk_en scan_en scan_in tbl_req tbl_write tbl_sel tbl_addr \
                        tbl_wdata tbl_wstrb tbl_limit

ABSTRACT_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/hre_port/config.mk \
                WORK_HOME=$(ABSTRACT_WORK) FLOW_VARIANT=lanes$(HEADER_LANES) \
                HEADER_LANES=$(HEADER_LANES) RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
                DONT_USE_CELLS="$(DONT_USE_CELLS)" ABSTRACT_SOURCE=$(ABSTRACT_STAGE) \
                TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

.PHONY: port-abstract port-abstract-case

port-abstract: $(ABSTRACT_SOURCE)/$(ABSTRACT_STAGE).odb
	mkdir -p $(ABSTRACT_RESULTS)
	rm -f $(ABSTRACT_RESULTS)/$(ABSTRACT_STAGE).spef
	cp $(ABSTRACT_SOURCE)/$(ABSTRACT_STAGE).odb $(ABSTRACT_RESULTS)/
	sed '/^set_driving_cell/d' $(ABSTRACT_SOURCE)/$(ABSTRACT_STAGE).sdc > $(ABSTRACT_RESULTS)/$(ABSTRACT_STAGE).sdc
	printf '%s\n' \
	    '# Views: setup at $(ABSTRACT_INPUT_SLEW) ps of input transition, hold at none, clock at $(ABSTRACT_CLOCK_SLEW) ps (top.mk)' \
	    'set_input_transition -max $(ABSTRACT_INPUT_SLEW) [delete_from_list [all_inputs] [get_ports clk]]' \
	    'set_input_transition -min 0 [delete_from_list [all_inputs] [get_ports clk]]' \
	    'set_input_transition $(ABSTRACT_CLOCK_SLEW) [get_ports clk]' \
	    >> $(ABSTRACT_RESULTS)/$(ABSTRACT_STAGE).sdc
	for corner in $(ABSTRACT_CORNERS); do \
	    if [ -n "$(ABSTRACT_SPEF_DIR)" ]; then \
	        case $$corner in slow) spef=SS;; typical) spef=TT;; fast) spef=FF;; *) exit 1;; esac; \
	        cp $(ABSTRACT_SPEF_DIR)/$$spef.spef $(ABSTRACT_RESULTS)/$(ABSTRACT_STAGE).spef || exit 1; \
	    fi; \
	    $(ABSTRACT_FLOW) CORNERS=$$corner do-generate_abstract || exit 1; \
	    if [ -n "$(ABSTRACT_SPEF_DIR)" ] && ! grep -q '^read_spef ' $(ABSTRACT_LOG); then \
	        echo "port-abstract: the $$corner view was written without the extracted parasitics"; exit 1; \
	    fi; \
	done
	$(PYTHON_EXE) $(CURDIR)/scripts/port_lib_limits.py --limit $(ABSTRACT_INPUT_SLEW) \
	    --pins '$(ABSTRACT_LIMITED_PINS)' $(foreach c,$(ABSTRACT_CORNERS),$(ABSTRACT_RESULTS)/hre_port_$(c).lib)

# The limit script must refuse a view that already has its limits
port-abstract-case:
	mkdir -p $(ABSTRACT_WORK)/case
	cp $(ABSTRACT_RESULTS)/hre_port_slow.lib $(ABSTRACT_WORK)/case/hre_port_slow.lib
	! $(PYTHON_EXE) $(CURDIR)/scripts/port_lib_limits.py --limit $(ABSTRACT_INPUT_SLEW) \
	    --pins '$(ABSTRACT_LIMITED_PINS)' $(ABSTRACT_WORK)/case/hre_port_slow.lib 2> $(ABSTRACT_WORK)/case/check.log
	grep -q 'already has a max_transition' $(ABSTRACT_WORK)/case/check.log

# ----------------------------------------------------------------------
# Top kenton_hre
# ----------------------------------------------------------------------

TOP_WORK = $(CURDIR)/build/kenton_hre

TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/kenton_hre/config.mk \
           WORK_HOME=$(TOP_WORK) HEADER_LANES=$(HEADER_LANES) \
           RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE_CELLS)"

# The report runs in the offscreen GUI, which the picture's display
# settings need
TOP_REPORT = $(TOP_FLOW) OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-bumps

top-synth:
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan
	$(TOP_REPORT) RUN_LOG_NAME_STEM=2_floorplan_report REPORT_STAGE=2_floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(TOP_REPORT) RUN_LOG_NAME_STEM=3_place_report REPORT_STAGE=3_place

top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) route

top-final: top-route
	$(TOP_FLOW) finish
	$(TOP_REPORT) RUN_LOG_NAME_STEM=6_final_report REPORT_STAGE=6_final

# Bump feed points for the sign-off configuration's [power] table
top-bumps: top-floorplan
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_bumps.tcl \
	    RUN_LOG_NAME_STEM=bumps BUMP_STAGE=2_floorplan BUMP_FILE=$(CURDIR)/signoff/kenton_hre_bumps.toml

# ----------------------------------------------------------------------
# ECO of the routed top
# ----------------------------------------------------------------------

# Hold repair on the routed top, in a variant of its own, timed on
# sign-off's parasitics, which a parasitics-only sign-off run of the routed
# variant writes first (top_eco.tcl). Its margin is the flow's
# HOLD_SLACK_MARGIN. The ECO session alone adds the typical corner, whose
# Liberty the flow does not read.
TOP_ECO_VARIANT     = eco
TOP_BASE_RESULTS    = $(TOP_WORK)/results/asap7/kenton_hre/base
TOP_ECO_RESULTS     = $(TOP_WORK)/results/asap7/kenton_hre/$(TOP_ECO_VARIANT)
TOP_ECO_SIGNOFF     = $(CURDIR)/build/signoff/kenton_hre_route
TOP_ECO_CORNERS     = slow typical fast
TOP_ECO_SETUP_MARGIN = 10
# Delay cells in series before one pin, at most (top_hold_cells.tcl)
TOP_ECO_HOLD_CELLS_CHAIN = 3
# Partition clock pin trim on sign-off's parasitics (clock_trim.tcl): the
# least narrowing (ps) that a Vt swap must give, and the most swaps
TOP_ECO_TRIM_STEP   = 0.5
TOP_ECO_TRIM_MOVES  = 20
TOP_ECO_TYPICAL     = $$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/hre_port_typical.lib $$(SRAM_LIBS)

TOP_ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/kenton_hre/config.mk \
               WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_ECO_VARIANT) HEADER_LANES=$(HEADER_LANES) \
               RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
               DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: top-eco top-eco-only

top-eco: top-final
	$(MAKE) --no-print-directory top-eco-only

# From the routed top on hand
top-eco-only:
	signoff run signoff/kenton_hre.toml --only parasitics -D variant=base --out $(TOP_ECO_SIGNOFF)
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_BASE_RESULTS)/1_2_yosys.v $(TOP_BASE_RESULTS)/1_2_yosys.sdc $(TOP_BASE_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/
	cp $(TOP_BASE_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    CORNERS="$(TOP_ECO_CORNERS)" TYPICAL_LIB_FILES='$(TOP_ECO_TYPICAL)' \
	    ECO_SOURCE_RESULTS=$(TOP_BASE_RESULTS) ECO_PARASITICS=$(TOP_ECO_SIGNOFF)/parasitics \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) HOLD_CELLS_CHAIN=$(TOP_ECO_HOLD_CELLS_CHAIN) \
	    ECO_TRIM_STEP=$(TOP_ECO_TRIM_STEP) ECO_TRIM_MOVES=$(TOP_ECO_TRIM_MOVES)
	if [ -f $(TOP_ECO_RESULTS)/6_0_eco_swaps.txt ]; then \
	    $(TOP_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
	        ECO_SOURCE_RESULTS=$(TOP_BASE_RESULTS); \
	fi
	$(TOP_ECO_FLOW) do-6_report do-gds
	$(TOP_ECO_FLOW) OR_ARGS=-gui run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl \
	    RUN_LOG_NAME_STEM=6_final_report REPORT_STAGE=6_final
