# ----------------------------------------------------------------------
# config.mk
# OpenROAD flow settings for the kenton_hre top
# ----------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM        = asap7
export DESIGN_NAME     = kenton_hre
export DESIGN_NICKNAME = kenton_hre

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# hre_port is not among the sources: synthesis takes it from its Liberty
# view as a black box.
RTL_DIR ?= $(PROJECT_ROOT)/rtl
TOP_MODULES = hre_pkg hre_clock_gate hre_sync hre_reset_sync hre_idle hre_counters \
              hre_table_master hre_table_row hre_table_station hre_csr hre_axi_slave kenton_hre

export VERILOG_FILES    = $(wildcard $(addprefix $(RTL_DIR)/,$(addsuffix .sv,$(TOP_MODULES))))
export SDC_FILE         = $(PROJECT_ROOT)/constraints/kenton_hre.sdc
export CONSTRAINTS_FILE = $(SDC_FILE)

# ----------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------

# LEF and Liberty come from the partition's abstract, one corner a session,
# written by the port-abstract target; the GDS from the partition's hold ECO.
export HEADER_LANES    ?= 2
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/hre_port_abstract/results/asap7/hre_port/lanes$(HEADER_LANES)
export PARTITION_GDS   ?= $(PROJECT_ROOT)/build/hre_port/results/asap7/hre_port/lanes$(HEADER_LANES)_eco/6_final.gds

# The SRAM views are read too, so that the SDC's SRAM derate names cells
# that exist at every level.
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/hre_port.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/hre_port_slow.lib $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(PARTITION_GDS)

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/hre_port_slow.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/hre_port_fast.lib $(SRAM_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# Same settings as the partition
export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_BITS    = 64

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# From west to east: margin, four partition columns with channels between
# them, and a column for the top logic and the east pins. From south to
# north: core-side strip, south row (MY), row channel, north row (R0),
# receive strip. Partition origins lie on the 0.048 um M5 period. Each
# strip and channel is sized so that its wiring takes under half of its
# horizontal tracks, counted on M4 (20.8 a um) and M6 (15.6 a um, 13.5
# after the M6 straps), 34.3 tracks a um in all; M2 is left to the cells.
#
#   North strip: the north row's control wiring at its busiest cut, next
#   to the east column. Table broadcast 65 (write, sel 2, addr 10,
#   wdata 32, wstrb 4, limit 16), the row's return OR bus 34 (ack, err,
#   rdata 32), 17 for each of 4 partitions (tbl_req, evt_status 8,
#   scan_in 4, scan_out 4), core reset and scan enable 2, and the idle
#   limit 16 to the idle detectors, which sit beside their receive valid
#   pins: 185 wires, 10.8 um at half use. 11.94 um of rows and wiring plus
#   the 1.08 um core margin gives 13.02 um after rounding to whole rows,
#   45% use. Its rows also hold the 4,112 receive buffers.
#
#   Row channel: the south row's control wiring (169 wires as above,
#   without the idle limit), the south row's four pipe_clk_en and the
#   north row's core_valid and core_start to the flit counters (8): 181
#   wires. At 11.98 um, the largest row step under the 12 um limit that
#   keeps the origins on their grid, that is 44% use. The
#   partition-to-partition buses cross it straight.
#
#   South strip: eight wires (the south row's core_valid and core_start).
#   Its rows hold the 4,464 core-side buffers, 1,116 a column, which at
#   60% density and twice their mapped area need 8 rows; with the 1.08 um
#   row halo and core margin that is 6.48 um.
#
#   Column channels carry no signal, because every bus runs straight down
#   its own column and the control wiring runs along the rows. They are
#   kept inside the row halos (no rows), 2 um before snapping to 2.04 um.
#
#   East column: the top logic and the east pins, 20 um. The top's own
#   cells are held there during placement, clear of a 2.16 um band along
#   the east edge for the east pins' buffers.
export CORE_MARGIN_UM        = 1.08
export TOP_WEST_MARGIN_UM    = 5.0
export TOP_COLUMN_CHANNEL_UM = 2.0
export TOP_EAST_COLUMN_UM    = 20.0
export TOP_ROW_CHANNEL_UM    = 12.0
export TOP_NORTH_STRIP_UM    = 12.96
export TOP_SOUTH_STRIP_UM    = 6.48
export TOP_EAST_PIN_BAND_UM  = 2.16

export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/top_outline.tcl
export FOOTPRINT_TCL         = $(FLOW_SCRIPTS)/top_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL  = $(FLOW_SCRIPTS)/top_fence.tcl
# Width of each port's placement region at its partition's control pins
export TOP_IDLE_REGION_UM    = 60
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

export PDN_TCL               = $(FLOW_SCRIPTS)/top_pdn.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/top_layer_rc.tcl

# Signals up to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Every die pin gets its own buffer, in the strip that it faces
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
# The top's nets span the partitions, whose M2 to M6 are blocked, so the
# routability estimate finds most tiles over capacity and its loop only
# reverts. The strips and channels are sized for their wiring instead.
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS      = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export SCAN_MAX_LENGTH        = 1520
# The fences only steer global placement. Legalizing inside them failed
# once the idle detectors' regions took part of the north strip (R13).
export PRE_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/top_release.tcl

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each clock pin feeds one buffer or gate for each branch. The tree builder
# grows one tree below the registers' branch and below the clock gate; the
# partitions' branch is a designed tree along the row channel with a
# repeater at most every TOP_CLOCK_REPEATER_UM (R10: the builder's tree put
# the eight partition pins 374 to 669 ps from the clock pin). The pins are
# trimmed to each other and the branches balanced so that the top's
# registers meet the partitions' internal registers, and timing repair
# waits for the constraints to be read again on the built tree.
export TOP_CLOCK_REPEATER_UM  = 70
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/top_clock_root.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/top_clock_balance.tcl
# Longest signal wire left by the repair after the tree
export TOP_SIGNAL_REPEATER_UM = 100

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# The column channels are blocked on every signal layer, so that no top
# wire runs where no repeater can stand (top_channel_block.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_channel_block.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_route_layers.tcl

# Repair after global routing sees the layers that the long strip nets
# took (R10: 390 ps in one strip wire, slew up to 0.87 ns, with repair
# there switched off). R16 spent it on die-crossing paths, which the
# table stations and the event registers now cut.
export SKIP_INCREMENTAL_REPAIR = 0

# Hold is repaired to a margin over the partition's views, whose scalar
# constraints cannot show the partition's wires at the top's transitions:
# on R23's top, flat timing read rx7_valid into u_port6 11 ps worse at the
# fast corner than the top did on views with extracted parasitics.
export HOLD_SLACK_MARGIN      = 20

# Setup is repaired to a margin over the flow's estimates: in R21 the core
# reset's fan-out to the row stages and the west idle detectors read -9.8 ps
# after the repair at global routing and -43.7 ps at sign-off, on extracted
# wires and with the 5% derates on clock branches that part at the clock pin.
export SETUP_SLACK_MARGIN     = 40

# The repairs size for the slew limit on their own wire estimates, and the
# routed top then read over it on 137 to 148 pins at sign-off (R18, worst
# 0.584 ns against 0.32 ns): the repairs keep a margin under the limits.
# At 15% one pin was still 4 ps over at sign-off (R21, place15051/A).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# The stock metrics take minutes a stage at this port count; the top's own
# report after each stage gives the timing.
export SKIP_REPORT_METRICS = 1
