# ----------------------------------------------------------------------
# targets.mk
# Own checks of targets outside the sign-off command
# ----------------------------------------------------------------------

TARGETS_WORK          = $(CURDIR)/build/targets
TARGETS_CASES         = $(TARGETS_WORK)/cases
TARGETS_FLOORPLAN_DB ?= $(PORT_RESULTS)/2_floorplan.odb
TARGETS_PORT_DB      ?= $(PORT_RESULTS)/3_place.odb
TARGETS_TOP_DB       ?= $(TOP_RESULTS)/3_place.odb
TARGETS_OPENROAD      = openroad -exit -no_init -threads 2

.PHONY: targets targets-case slvt slvt-case utilization utilization-case \
        channels channels-case latency latency-case

targets: slvt utilization channels latency

targets-case: slvt-case utilization-case channels-case latency-case

# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

slvt:
	SLVT_PORT_DB=$(TARGETS_PORT_DB) SLVT_TOP_DB=$(TARGETS_TOP_DB) \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/slvt_share.tcl

# The check must reject a partition with 40% of its cells swapped to SLVT
slvt-case:
	mkdir -p $(TARGETS_CASES)
	CASE_SOURCE_DB=$(TARGETS_PORT_DB) CASE_DB=$(TARGETS_CASES)/slvt_swapped_cells.odb \
	    $(TARGETS_OPENROAD) $(CURDIR)/tests/cases/slvt_swapped_cells.tcl
	! SLVT_PORT_DB=$(TARGETS_CASES)/slvt_swapped_cells.odb \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/slvt_share.tcl | tee $(TARGETS_CASES)/slvt.log
	grep -q '^partition .* over 32 %$$' $(TARGETS_CASES)/slvt.log

# ----------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------

utilization:
	UTILIZATION_DB=$(TARGETS_FLOORPLAN_DB) UTILIZATION_MODE=floorplan \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/utilization.tcl
	UTILIZATION_DB=$(TARGETS_PORT_DB) UTILIZATION_MODE=report \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/utilization.tcl

# The check must reject a floorplan with a seventh SRAM
utilization-case:
	mkdir -p $(TARGETS_CASES)
	CASE_SOURCE_DB=$(TARGETS_FLOORPLAN_DB) CASE_DB=$(TARGETS_CASES)/utilization_extra_sram.odb \
	    $(TARGETS_OPENROAD) $(CURDIR)/tests/cases/utilization_extra_sram.tcl
	! UTILIZATION_DB=$(TARGETS_CASES)/utilization_extra_sram.odb UTILIZATION_MODE=floorplan \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/utilization.tcl | tee $(TARGETS_CASES)/utilization.log
	grep -q '^macros  *7 ' $(TARGETS_CASES)/utilization.log
	grep -qx 'UTILIZATION FAIL' $(TARGETS_CASES)/utilization.log

# ----------------------------------------------------------------------
# Channels and die shape
# ----------------------------------------------------------------------

channels:
	CHANNEL_DB=$(TARGETS_TOP_DB) $(TARGETS_OPENROAD) $(CURDIR)/scripts/channels.tcl

# The check must reject a top with u_port0 moved 5 um north
channels-case:
	mkdir -p $(TARGETS_CASES)
	CASE_SOURCE_DB=$(TARGETS_TOP_DB) CASE_DB=$(TARGETS_CASES)/channels_moved_partition.odb \
	    $(TARGETS_OPENROAD) $(CURDIR)/tests/cases/channels_moved_partition.tcl
	! CHANNEL_DB=$(TARGETS_CASES)/channels_moved_partition.odb \
	    $(TARGETS_OPENROAD) $(CURDIR)/scripts/channels.tcl | tee $(TARGETS_CASES)/channels.log
	grep -q '^FAIL: row channel, column 0 is ' $(TARGETS_CASES)/channels.log

# ----------------------------------------------------------------------
# Latency of every port
# ----------------------------------------------------------------------

latency:
	FLOW_HOME=$(FLOW_HOME) scripts/latency.sh $(TARGETS_WORK)/latency

# The check must reject a workload log in which port 5 takes one cycle more
latency-case:
	mkdir -p $(TARGETS_CASES)
	! scripts/latency.sh --log tests/cases/latency_port_slow.log | tee $(TARGETS_CASES)/latency.log
	grep -q '^latency ranges from 10 to 11 cycles' $(TARGETS_CASES)/latency.log

# ----------------------------------------------------------------------
# Top wires in the column channels
# ----------------------------------------------------------------------

CHANNEL_WIRES_DEF ?= $(TOP_RESULTS)/6_final.def
CHANNEL_WIRES_LEF ?= $(CURDIR)/build/hre_port_abstract/results/asap7/hre_port/lanes$(HEADER_LANES)/hre_port.lef

.PHONY: channel-wires channel-wires-case

channel-wires:
	$(PYTHON_EXE) $(CURDIR)/scripts/channel_wires.py --def $(CHANNEL_WIRES_DEF) --lef $(CHANNEL_WIRES_LEF)

# The check must reject a top with one wire down the channel between
# u_port0 and u_port2
channel-wires-case:
	mkdir -p $(TARGETS_CASES)
	! $(PYTHON_EXE) $(CURDIR)/scripts/channel_wires.py --def $(CURDIR)/tests/cases/channel_wires_crossing.def \
	    --lef $(CHANNEL_WIRES_LEF) | tee $(TARGETS_CASES)/channel_wires.log
	grep -q '^channel u_port0|u_port2  *1 nets' $(TARGETS_CASES)/channel_wires.log
	grep -q '^CHANNEL WIRES FAIL: 1 nets' $(TARGETS_CASES)/channel_wires.log
