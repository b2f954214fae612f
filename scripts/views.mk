# ----------------------------------------------------------------------
# views.mk
# Hand-off views of both levels
# ----------------------------------------------------------------------

VIEWS_ROOT     = $(CURDIR)/build/views
VIEWS_TOP      = $(VIEWS_ROOT)/kenton_hre
VIEWS_CORNERS  = slow typical fast
VIEWS_MODES    = func shift
VIEWS_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

# The top after its hold ECO, as sign-off reads it
VIEWS_TOP_VARIANT ?= eco
VIEWS_TOP_SOURCE   = $(TOP_WORK)/results/asap7/kenton_hre/$(VIEWS_TOP_VARIANT)

.PHONY: views views-port views-top views-check views-case

# Both levels from their final databases on hand, then the read-back.
# The flow stages before them are not run again.
views:
	$(MAKE) --no-print-directory views-port
	$(MAKE) --no-print-directory views-top
	$(MAKE) --no-print-directory views-check

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

VIEWS_PORT_SIGNOFF = $(CURDIR)/build/signoff/views_hre_port

# port-views writes the GDS, LEF, Liberty and netlist of the partition
# after its hold ECO. Its ECO stage is left out (-o), since the database
# on hand has passed it. The views then take the level's name, the SPEF
# comes from sign-off's extraction and the SDC from each mode.
views-port:
	$(MAKE) --no-print-directory -o port-eco port-views
	signoff run signoff/hre_port.toml --only parasitics -D variant=$(PORT_ECO_VARIANT) --out $(VIEWS_PORT_SIGNOFF)
	cd $(PORT_VIEWS) && mv 6_final.gds hre_port.gds && mv 6_final.v hre_port.v && rm 6_final.spef 6_final.sdc
	for corner in $(VIEWS_CORNERS); do \
	    spef=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
	    cp $(VIEWS_PORT_SIGNOFF)/parasitics/$$spef.spef $(PORT_VIEWS)/hre_port_$$corner.spef || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    VIEWS_DESIGN=hre_port VIEWS_MODE=$$mode VIEWS_DB=$(PORT_ECO_RESULTS)/6_final.odb VIEWS_DIR=$(PORT_VIEWS) \
	        $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_sdc.tcl || exit 1; \
	done

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

VIEWS_TOP_SIGNOFF        = $(CURDIR)/build/signoff/views_kenton_hre
VIEWS_TOP_ABSTRACT_WORK  = $(CURDIR)/build/kenton_hre_abstract
VIEWS_TOP_ABSTRACT       = $(VIEWS_TOP_ABSTRACT_WORK)/results/asap7/kenton_hre/base

# The top's Liberty and LEF come from the flow's abstract step, one corner
# a session, on the routed top with sign-off's parasitics of that corner.
# Its SDC loses set_driving_cell first, because write_timing_model would
# count the port driver into every arc. The clock tree paths of each view
# are then measured again (views_clock_tree.tcl), and the LEF leaves M9 to
# the supply pins (views_lef.tcl).
VIEWS_TOP_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(CURDIR)/flow/kenton_hre/config.mk \
                 WORK_HOME=$(VIEWS_TOP_ABSTRACT_WORK) HEADER_LANES=$(HEADER_LANES) \
                 RTL_DIR=$(RTL_DIR) NUM_CORES=$(NUM_CORES) \
                 DONT_USE_CELLS="$(DONT_USE_CELLS)" ABSTRACT_SOURCE=6_final \
                 TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PARTITION_VIEWS)/hre_port_typical.lib $$(SRAM_LIBS)'

views-top:
	signoff run signoff/kenton_hre.toml --only parasitics -D variant=$(VIEWS_TOP_VARIANT) --out $(VIEWS_TOP_SIGNOFF)
	rm -rf $(VIEWS_TOP) $(VIEWS_TOP_ABSTRACT)
	mkdir -p $(VIEWS_TOP) $(VIEWS_TOP_ABSTRACT)
	cp $(VIEWS_TOP_SOURCE)/6_final.gds $(VIEWS_TOP)/kenton_hre.gds
	cp $(VIEWS_TOP_SOURCE)/6_final.v $(VIEWS_TOP)/kenton_hre.v
	for corner in $(VIEWS_CORNERS); do \
	    spef=$$(echo $$corner | sed 's/slow/SS/; s/typical/TT/; s/fast/FF/'); \
	    cp $(VIEWS_TOP_SIGNOFF)/parasitics/$$spef.spef $(VIEWS_TOP)/kenton_hre_$$corner.spef || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	    VIEWS_DESIGN=kenton_hre VIEWS_MODE=$$mode VIEWS_DB=$(VIEWS_TOP_SOURCE)/6_final.odb VIEWS_DIR=$(VIEWS_TOP) \
	        VIEWS_PORT_DIR=$(PORT_VIEWS) $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_sdc.tcl || exit 1; \
	done
	cp $(VIEWS_TOP_SOURCE)/6_final.odb $(VIEWS_TOP_ABSTRACT)/
	sed '/^set_driving_cell/d' $(VIEWS_TOP_SOURCE)/6_final.sdc > $(VIEWS_TOP_ABSTRACT)/6_final.sdc
	for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_TOP)/kenton_hre_$$corner.spef $(VIEWS_TOP_ABSTRACT)/6_final.spef && \
	    $(VIEWS_TOP_FLOW) CORNERS=$$corner do-generate_abstract || exit 1; \
	    cp $(VIEWS_TOP_ABSTRACT)/kenton_hre_$$corner.lib $(VIEWS_TOP)/ || exit 1; \
	    VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_TOP_SOURCE)/6_final.odb VIEWS_SDC=$(VIEWS_TOP_ABSTRACT)/6_final.sdc \
	        VIEWS_SPEF=$(VIEWS_TOP)/kenton_hre_$$corner.spef VIEWS_PORT_DIR=$(PORT_VIEWS) \
	        VIEWS_LIBERTY=$(VIEWS_TOP)/kenton_hre_$$corner.lib \
	        $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_clock_tree.tcl || exit 1; \
	done
	tclsh $(CURDIR)/scripts/views_lef.tcl $(VIEWS_TOP_ABSTRACT)/kenton_hre.lef $(VIEWS_TOP)/kenton_hre.lef

# ----------------------------------------------------------------------
# Derates in the top's views
# ----------------------------------------------------------------------

VIEWS_DERATES_WORK      = $(CURDIR)/build/views_derates
VIEWS_DERATES_REFERENCE ?= $(VIEWS_TOP_ABSTRACT)/kenton_hre_slow.lib

.PHONY: views-derates views-derates-case

# The top's slow view written again without the SDC's derates, from the
# database and parasitics of views-top, must equal the flow's own slow view
# byte for byte. Run after make views.
views-derates:
	rm -rf $(VIEWS_DERATES_WORK)
	mkdir -p $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base
	cp $(VIEWS_TOP_ABSTRACT)/6_final.odb $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base/
	cp $(VIEWS_TOP)/kenton_hre_slow.spef $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base/6_final.spef
	grep -q '^set_timing_derate' $(VIEWS_TOP_ABSTRACT)/6_final.sdc
	grep -v '^set_timing_derate' $(VIEWS_TOP_ABSTRACT)/6_final.sdc \
	    > $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base/6_final.sdc
	$(VIEWS_TOP_FLOW) WORK_HOME=$(VIEWS_DERATES_WORK) CORNERS=slow do-generate_abstract \
	    > $(VIEWS_DERATES_WORK)/abstract.log 2>&1
	if cmp -s $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base/kenton_hre_slow.lib $(VIEWS_DERATES_REFERENCE); then \
	    echo "VIEWS DERATES SAME: the slow view without derates equals $(VIEWS_DERATES_REFERENCE)"; \
	else \
	    echo "VIEWS DERATES DIFFER: $$(diff $(VIEWS_DERATES_WORK)/results/asap7/kenton_hre/base/kenton_hre_slow.lib \
	        $(VIEWS_DERATES_REFERENCE) | grep -c '^[<>]') lines differ from $(VIEWS_DERATES_REFERENCE)"; \
	    exit 1; \
	fi

# The comparison must reject the fast view as the reference
views-derates-case:
	! $(MAKE) --no-print-directory views-derates VIEWS_DERATES_REFERENCE=$(VIEWS_TOP_ABSTRACT)/kenton_hre_fast.lib

# ----------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------

VIEWS_CHECK_WORK = $(CURDIR)/build/views_check

# One session for each level, mode and corner. Every session runs, and
# the target fails if any of them failed.
views-check:
	mkdir -p $(VIEWS_CHECK_WORK)
	status=0; \
	for design in hre_port kenton_hre; do \
	    for mode in $(VIEWS_MODES); do \
	        for corner in $(VIEWS_CORNERS); do \
	            VIEWS_ROOT=$(VIEWS_ROOT) VIEWS_DESIGN=$$design VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	                $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_check.tcl \
	                > $(VIEWS_CHECK_WORK)/$$design-$$mode-$$corner.log 2>&1 || status=1; \
	            grep -h '^VIEWS \(PASS\|FAIL\)' $(VIEWS_CHECK_WORK)/$$design-$$mode-$$corner.log \
	                || echo "VIEWS FAIL $$design $$mode $$corner: no result line"; \
	        done; \
	    done; \
	done; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; \
	exit $$status

# The read-back must reject a top LEF without the pin rx0_valid, and the
# flow's own fast view of the top, whose maximum clock tree path lies
# below its minimum
VIEWS_CASE = $(CURDIR)/build/views_case

views-case:
	rm -rf $(VIEWS_CASE)
	for case in missing_pin clock_tree; do \
	    mkdir -p $(VIEWS_CASE)/$$case/kenton_hre && \
	    ln -s $(VIEWS_ROOT)/hre_port $(VIEWS_CASE)/$$case/hre_port && \
	    for file in $(VIEWS_TOP)/*; do ln -s $$file $(VIEWS_CASE)/$$case/kenton_hre/; done || exit 1; \
	done
	rm $(VIEWS_CASE)/missing_pin/kenton_hre/kenton_hre.lef
	tclsh $(CURDIR)/tests/cases/views_missing_pin.tcl $(VIEWS_TOP)/kenton_hre.lef rx0_valid \
	    $(VIEWS_CASE)/missing_pin/kenton_hre/kenton_hre.lef
	rm $(VIEWS_CASE)/clock_tree/kenton_hre/kenton_hre_fast.lib
	cp $(VIEWS_TOP_ABSTRACT)/kenton_hre_fast.lib $(VIEWS_CASE)/clock_tree/kenton_hre/
	! VIEWS_ROOT=$(VIEWS_CASE)/missing_pin VIEWS_DESIGN=kenton_hre VIEWS_MODE=func VIEWS_CORNER=slow \
	    $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_check.tcl > $(VIEWS_CASE)/missing_pin/check.log 2>&1
	grep '^Problem: ' $(VIEWS_CASE)/missing_pin/check.log
	grep -q '^Problem: kenton_hre: pins in the Liberty, not in the LEF (1): rx0_valid$$' $(VIEWS_CASE)/missing_pin/check.log
	grep -q '^VIEWS FAIL kenton_hre func slow: ' $(VIEWS_CASE)/missing_pin/check.log
	! VIEWS_ROOT=$(VIEWS_CASE)/clock_tree VIEWS_DESIGN=kenton_hre VIEWS_MODE=func VIEWS_CORNER=fast \
	    $(VIEWS_OPENROAD) $(CURDIR)/scripts/views_check.tcl > $(VIEWS_CASE)/clock_tree/check.log 2>&1
	grep '^Problem: ' $(VIEWS_CASE)/clock_tree/check.log
	grep -q '^Problem: Liberty: kenton_hre clk clock tree path minimum above its maximum' $(VIEWS_CASE)/clock_tree/check.log
	grep -q '^VIEWS FAIL kenton_hre func fast: ' $(VIEWS_CASE)/clock_tree/check.log
