# ----------------------------------------------------------------------
# top_eco.tcl
# Hold repair on the routed top, timed on sign-off's parasitics
# ----------------------------------------------------------------------

# The flow repairs hold on its own parasitics estimates, and the routed top
# still missed hold at the fast corner at sign-off (R18: -54.8 ps, 270
# endpoints). This stage reads the routed top with sign-off's extracted
# parasitics at the slow, typical and fast corners, mends hold by the
# resizer with the flow's hold margin, legalizes only the new cells, and
# routes the signal nets anew.
#
# Slew is not repaired here. A repair_design in this stage (R19) read the
# new nets without parasitics (EST-0027, wire-load models), put small
# buffers on long strip wires, and after routing left slews up to 1.3 ns
# and setup at -528 ps on the flow's extraction.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]

# The incremental global routing sessions below see the platform's layer
# adjustments and the range that the top was globally routed with
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] top_grt_layers.tcl]

# Fillers out before any parasitics are estimated. Removed after the
# estimate, they left it stale and the repair stopped (EST-0104).
remove_fillers

# ----------------------------------------------------------------------
# Netlist state before the repair
# ----------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pin_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
set pin_counts [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pin_counts [$net getName] [net_pin_count $net]
  }
}

# ----------------------------------------------------------------------
# Timing on sign-off's parasitics
# ----------------------------------------------------------------------

# One extracted file a corner, as sign-off writes them
set spef_files {slow SS.spef typical TT.spef fast FF.spef}

# Read before and after the constraints, as sign-off does, because the
# mean clock arrival that the port budgets count from is taken while the
# constraints are read. Without a mode the constraints leave the scan
# enable free, so one pass sees the paths of both modes.
proc read_signoff_parasitics {} {
  foreach corner $::env(CORNERS) {
    set path [file join $::env(ECO_PARASITICS) [dict get $::spef_files $corner]]
    if {![file exists $path]} {
      error "top_eco: no sign-off parasitics $path"
    }
    log_cmd read_spef -corner $corner $path
  }
}

proc report_corner_slack {stage} {
  puts "top_eco: $stage"
  puts [format "  %-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::env(CORNERS) {
    puts [format "  %-8s %12.2f %12.2f %12.2f %12.2f" $corner \
            [sta::worst_slack -corner $corner -max] \
            [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] \
            [sta::total_negative_slack -corner $corner -min]]
  }
}

# The resizer gives the nets that it changes a placement estimate only
# while the estimate is its source of parasitics; without one they get
# wire-load models (R19). Every net in the extracted files then takes its
# extracted values over the estimate.
log_cmd estimate_parasitics -placement
read_signoff_parasitics
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics

report_corner_slack "before the repair, on sign-off's parasitics"
report_check_types -max_slew -max_capacitance -violators

# The eight partition clock pins, trimmed to each other at the tree stage
# on placement parasitics, take their clock together within the step on
# sign-off's parasitics, by Vt swaps of the partitions' tree below its
# split (clock_trim.tcl). The swaps keep every footprint, so they reach
# the routed top by the swap step below with every wire kept.
source [file join [file dirname [info script]] clock_trim.tcl]
set trim_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set trim_groups [$inst getName] [list [get_pins [$inst getName]/clk]]
  }
}
set trim_swaps [clock_trim::run $trim_groups $::env(CORNERS) $::env(ECO_TRIM_STEP) $::env(ECO_TRIM_MOVES)]
set trimmed [dict create {*}$trim_swaps]
# The trial swaps leave the resizer's parasitics state inconsistent, and
# the setup swaps below then stopped on EST-0104 (trial on R29's top): the
# estimate and sign-off's parasitics are read again, as at the start
if {[llength $trim_swaps]} {
  log_cmd estimate_parasitics -placement
  read_signoff_parasitics
}
report_corner_slack "after the clock trim"

# Setup misses are mended by Vt swaps alone, which keep every cell's
# footprint and pins, so that no wire moves and no net needs routing. R22
# missed by 5.3 ps on one endpoint of the core reset's fan-out.
set worst_setup [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -corner $corner -max}]]
if {$worst_setup < $::env(ECO_SETUP_MARGIN)} {
  set swapped_before [dict create]
  foreach inst [$block getInsts] {
    dict set swapped_before [$inst getName] [[$inst getMaster] getName]
  }
  # The resizer's swaps report dirty nets to the global router, which
  # crashes (signal 11 in addDirtyNet) unless an incremental session is open
  log_cmd global_route -start_incremental
  log_cmd repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  log_cmd global_route -end_incremental
  set swaps 0
  foreach inst [$block getInsts] {
    if {[dict get $swapped_before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr swaps
    }
  }
  puts "top_eco: $swaps cells swapped to a faster Vt"
  report_corner_slack "after the Vt swaps"
}

# A top that meets hold at every corner passes unchanged: the stage routes
# every signal net again, which takes an hour and moves every slack
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {sta::worst_slack -corner $corner -min}]]
if {$worst_hold >= 0} {
  puts [format "top_eco: hold met at every corner on sign-off's parasitics (worst %.2f ps), no routing change" $worst_hold]
  # The incremental global routing around the swaps strips part of the
  # wiring of the nets on a swapped cell (R22: two opens at sign-off), so the
  # swaps are applied to the routed top in a session of their own
  # (top_eco_swap.tcl), which keeps every wire
  set file [open $::env(RESULTS_DIR)/6_0_eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts $file "$name [[$inst getMaster] getName]"
    }
  }
  close $file
  exit
}

# Unchanged cells locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

log_cmd global_route -start_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The delay cells, which the platform bars with the other small cells,
# serve hold at a fraction of the area of buffer chains
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -setup_margin 0 -max_buffer_percent 10 -verbose

# Endpoints that the resizer leaves get delay cells on their own pins
source [file join [file dirname [info script]] top_hold_cells.tcl]
hold_cells::run $::env(HOLD_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(HOLD_CELLS_CHAIN)

report_corner_slack "after the repair, new nets estimated"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -scenes fast -group_path_count 20 -format end

# ----------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------

set changed_insts {}
set added 0
set resized 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict exists $trimmed $name] && [dict get $trimmed $name] eq [[$inst getMaster] getName]} {
    # A trimmed clock cell keeps its footprint, place and wires
    continue
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
    $inst setPlacementStatus PLACED
  } else {
    continue
  }
  lappend changed_insts $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Nets that a removed buffer merged, or that lost or gained a pin
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [net_pin_count $net]} {
    dict set touched $name $net
  }
}
puts "top_eco: $added cells added, $resized resized, [dict size $touched] nets touched"

# A free site on each side of every new cell, so that no new cell abuts a
# routed one
foreach inst $changed_insts {
  dpl::set_padding_inst $inst 1 1
}
log_cmd detailed_placement
foreach inst $changed_insts {
  dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Every signal net is routed anew from its global routing guides, which
# stay in the database, and the clock nets keep their wires. Routing only
# the touched nets stopped in the third pass with DRT-1231 on
# g_station[7].u_station.tbl_addr[1]$_SDFF_PN0_/SI, an untouched scan
# input, twice: in R20, and with the nets beside every new cell routed
# anew too. Its old M2 wire ends on the pin's M2 shape on a gcell line
# (x 479.940 um) and the pin's access point lies across it (479.853 um),
# outside the window that the router opened there. Old wires that meet a
# pin away from its preferred access point are common: 18,815 of the
# 19,951 nets on pins with M2 shapes in the routed top of R20. Routed so,
# R20's top with 1,663 new cells took 65 minutes at four threads and
# ended with no violation; the flow's own route took 47 at six.
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "top_eco: $rerouted nets routed anew, $kept clock nets keep their wires"
# The incremental session reroutes only the nets that the repair touched
# and can end with an overflow it does not iterate away: on R24's top, 31
# nets, one overflow of 1 on M2 beside the new cells, and GRT-0116 ended
# make signoff (with 30 congestion iterations too, in a test). The
# detailed router below resolves such an overflow or fails the stage on
# any violation it leaves.
log_cmd global_route -end_incremental -allow_congestion

# Lending every routed net to the router as fixed shapes, as the
# partition's hold ECO does, left 66 violations that it could not mend
# after 17 rounds on R19's 2,767 new cells, which sit among the receive
# buffers in the north strip. The stored access points are dropped first,
# because the router crashes when it writes a mix of old and new ones back.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
source [file join [file dirname [info script]] top_route_layers.tcl]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_0_eco_maze.log \
  -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

if {$violations > 0} {
  error "top_eco: $violations routing violations remain"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Written ahead of extraction, which splits wire segments at its own nodes
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------
# Timing on the new wires
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/6_0_eco.spef
}

report_corner_slack "after the repair, on the flow's extraction"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
