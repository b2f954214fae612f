# ----------------------------------------------------------------------
# port_hold_eco.tcl
# Hold repair by delay cells on the routed partition
# ----------------------------------------------------------------------

# Routed partition
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_RESULTS)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Timing on sign-off's parasitics
# ----------------------------------------------------------------------

# The parasitics are read before and after the constraints, as sign-off
# does, because the mean clock arrival that the port budgets count from is
# taken while the constraints are read. Without a mode the constraints
# leave the scan enable free, so one pass sees the hold paths of both modes.
proc read_signoff_parasitics {} {
  log_cmd read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  log_cmd read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
}

# Constraints between two reads
read_signoff_parasitics
set ::clock_tree_built 1
source $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
read_signoff_parasitics

report_worst_slack -min
report_worst_slack -max

# ----------------------------------------------------------------------
# Clock trim on the partition-to-partition buses
# ----------------------------------------------------------------------

# Flat timing bars more than 30 ps of clock skew between the registers of
# one partition's feedthrough and core buses and those of the next
# partition that capture them. On sign-off's parasitics of R29's routed
# partition the core bus's pairs read -38.6 ps (route-status registers
# into the feedthrough registers) and the feedthrough bus's up to about
# +25 ps (feedthrough registers into the receive registers), while the
# tree stage, on placement parasitics, had the branches within 11 ps. The
# trim (clock_trim.tcl, delay_run) gives the tree stage's delay buffers
# ahead of the clock gates other buffers or delay cells, delay only, until
# the worst pair at the slow and fast corners stops falling by the step;
# hold repair then sees the trimmed clock. The delay cells are barred by
# the platform and freed here.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach cell [get_lib_cells {*/HB*xp67_ASAP7_75t_*}] {
  unset_dont_use $cell
}
source [file join [file dirname [info script]] clock_trim.tcl]
set trim_swaps [clock_trim::delay_run [clock_trim::partition_buses] {slow fast} \
                  $::env(ECO_TRIM_STEP) $::env(ECO_TRIM_MOVES) $::env(ECO_TRIM_SLEW)]
set trimmed {}
foreach {name master} $trim_swaps {
  lappend trimmed $name
}
report_worst_slack -min
report_worst_slack -max

# ----------------------------------------------------------------------
# Setup on the data inputs
# ----------------------------------------------------------------------

# Flat timing reads the inputs' setup about 120 ps below the partition
# alone and their hold about 12 ps below (R31), and the inputs that enable
# a clock gate carry delay cells far beyond their hold need. Delay cells
# on data-input paths under the reserve at the slow corner become faster
# ones while every path through them keeps the hold margin plus the
# input's hold reserve at both corners (input_recover.tcl). The swapped
# cells may move, as the trimmed ones do.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
source [file join [file dirname [info script]] input_recover.tcl]
set input_swaps [input_recover::run [get_ports {rx_* ft_in*}] $::env(ECO_INPUT_RESERVE) \
                   [expr {$::env(ECO_HOLD_MARGIN) + $::env(ECO_INPUT_HOLD_RESERVE)}] \
                   $slew_limit $::env(ECO_INPUT_MOVES)]
foreach {name from master} $input_swaps {
  lappend trimmed $name
}

# The timer's incremental worst slack goes stale over the trial swaps
# (-1054 ps with no violating path on R31's partition), so the report
# follows a full update.
sta::find_timing_cmd 1
report_worst_slack -min
report_worst_slack -max

# ----------------------------------------------------------------------
# Hold endpoints
# ----------------------------------------------------------------------

# Endpoints below the margin at either corner: the trim's delay cells
# slow down more at the slow corner than at the fast one, so a register
# behind them can miss hold first at the slow corner (-2.7 ps on R29's
# partition after the trim, +5.8 before). One with less setup slack than
# the reserve is left, because a delay cell there would break setup.
set margin $::env(ECO_HOLD_MARGIN)
set setup_reserve $::env(ECO_SETUP_RESERVE)
# The paths are read before any other timing query, which frees them.
set found {}
foreach path [find_timing_paths -path_delay min -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
  lappend found [list [get_property $path endpoint] [get_property $path slack]]
}
set endpoints {}
set left {}
foreach entry $found {
  set pin [lindex $entry 0]
  if {[get_property $pin is_port]} {
    error "port_hold_eco: [get_full_name $pin] is a port, and this stage mends register pins only"
  }
  if {[get_property $pin slack_max] < $setup_reserve} {
    lappend left $pin
    continue
  }
  lappend endpoints $entry
}
puts "port_hold_eco: [llength $endpoints] endpoints below $margin ps of hold slack at the slow or fast corner"
foreach pin $left {
  puts [format "port_hold_eco: left %s, hold %.2f, setup %.2f under the reserve" [get_full_name $pin] \
          [get_property $pin slack_min] [get_property $pin slack_max]]
}
if {[llength $endpoints] == 0 || [llength $endpoints] > 300} {
  error "port_hold_eco: [llength $endpoints] endpoints is not a count that this stage mends"
}

# ----------------------------------------------------------------------
# Slew near the limit
# ----------------------------------------------------------------------

# Load pins within the margin of the slew limit at the slow corner, by
# net. R27's partition passed every check but slew, on one register
# output with eight loads that reached 320.1 ps at place4583/A.
set slew_loads [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slew_max] > $slew_limit} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend slew_loads [$net getName] [get_full_name $pin]
  }
}
puts "port_hold_eco: [dict size $slew_loads] nets with loads over $slew_limit ps of slew at the slow corner"
if {[dict size $slew_loads] > 20} {
  error "port_hold_eco: [dict size $slew_loads] nets is not a count that this stage mends"
}

# ----------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------

remove_fillers

# Unchanged cells locked. The trimmed clock cells may move, since a delay
# cell is wider than the buffer that it stands in for, and their nets are
# routed anew.
set locked {}
set touched_nets {}
foreach name $trimmed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getName] in $trimmed} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

log_cmd global_route -start_incremental

# One delay cell beside each endpoint
set delay_insts {}
foreach endpoint $endpoints {
  lassign $endpoint pin slack
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched_nets [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name hold_delay -net_name hold_delay_net]
  lappend delay_insts [sta::sta_to_db_inst $buffer]
  lappend touched_nets [$iterm getNet]
}

# Longer delay where one falls short, while setup keeps a tenth of the
# reserve
foreach endpoint $endpoints inst $delay_insts {
  set pin [lindex $endpoint 0]
  set kept [lindex $delay_cells 0]
  foreach cell [lrange $delay_cells 1 end] {
    if {[get_property $pin slack_min] >= $margin} {
      break
    }
    replace_cell [$inst getName] $cell
    if {[get_property $pin slack_max] < $setup_reserve / 10.0} {
      replace_cell [$inst getName] $kept
      break
    }
    set kept $cell
  }
}

# A buffer at the driver of each slow net takes the loads near the limit
set slew_insts {}
dict for {net_name loads} $slew_loads {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "port_hold_eco: net $net_name has no instance driver"
  }
  lappend touched_nets $net
  lassign [$driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_buffer -net_name slew_buffer_net]
  lappend slew_insts [list [sta::sta_to_db_inst $buffer] $loads]
}

# Legalization of the new cells
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

# Every signal net is routed anew from its global routing guides, which
# stay in the database, and the clock nets keep their wires, as the top's
# ECO does. Two other forms were tried on R27's partition and R28 ran the
# second: lending every routed net to the router as fixed shapes left five
# M4 end-of-line and spacing markers between a held net and a new one,
# because held shapes are kept only to plain spacing; lending only the
# nets away from the new routes (1 um from their guides) left three
# Lef58EolKeepOut markers on M4 at sign-off (R28). Keeping the other wires
# as they were, not held, stopped on DRT-1231 at an untouched pin
# (u_parser.receive_data[304]/SE), since the router works out access
# points afresh and an old wire may meet a pin away from its new one.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "port_hold_eco: $rerouted nets routed anew, $kept clock nets keep their wires"
log_cmd global_route -end_incremental

# The stored access points are dropped, because the router crashes when
# it writes a mix of old and new ones back.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_eco_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_0_hold_eco_maze.log \
  -verbose 1
set violations [detailed_route_num_drvs]

if {$violations > 0} {
  error "port_hold_eco: $violations routing violations remain"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_hold_eco_antennas.log

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of extraction, which splits wire segments
# at its own nodes and would leave every net's wires encoded anew.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ----------------------------------------------------------------------
# Timing on the new wires
# ----------------------------------------------------------------------

# Extraction
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_hold_eco.spef
read_spef -corner slow $::env(OBJECTS_DIR)/6_0_hold_eco.spef
read_spef -corner fast $::env(OBJECTS_DIR)/6_0_hold_eco.spef

# Slack after the change
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -format end

# Endpoint report
set report [open $::env(REPORTS_DIR)/6_0_hold_eco.rpt w]
puts $report [format "%-50s %-20s %-20s %8s %8s" endpoint "delay cell" master before after]
foreach endpoint $endpoints inst $delay_insts {
  lassign $endpoint pin slack
  puts $report [format "%-50s %-20s %-20s %8.2f %8.2f" [get_full_name $pin] [$inst getName] \
                  [[$inst getMaster] getName] $slack [get_property $pin slack_min]]
}
puts $report ""
puts $report [format "%-50s %-20s %8s" "load pin" buffer "slew ps"]
foreach entry $slew_insts {
  lassign $entry inst loads
  foreach load $loads {
    puts $report [format "%-50s %-20s %8.2f" $load [$inst getName] [get_property [get_pins $load] slew_max]]
  }
}
puts $report ""
puts $report [format "%-50s %s" "clock cell" "trimmed to"]
foreach {name master} $trim_swaps {
  puts $report [format "%-50s %s" $name $master]
}
puts $report ""
puts $report [format "%-50s %-22s %s" "input delay cell" "was" "now"]
foreach {name from master} $input_swaps {
  puts $report [format "%-50s %-22s %s" $name $from $master]
}
close $report
