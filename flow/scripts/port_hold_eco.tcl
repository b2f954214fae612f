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
# Hold endpoints
# ----------------------------------------------------------------------

# Endpoints below the margin. One with less setup slack than the reserve
# is left, because a delay cell there would break setup.
set margin $::env(ECO_HOLD_MARGIN)
set setup_reserve $::env(ECO_SETUP_RESERVE)
# The paths are read before any other timing query, which frees them.
set found {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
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
puts "port_hold_eco: [llength $endpoints] endpoints below $margin ps of hold slack at the fast corner"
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
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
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

# Delay cells barred by the platform
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
foreach cell $delay_cells {
  unset_dont_use [get_lib_cells */$cell]
}

remove_fillers

# Unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

log_cmd global_route -start_incremental

# One delay cell beside each endpoint
set delay_insts {}
set touched_nets {}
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

# Split nets without wires
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
log_cmd global_route -end_incremental

# The router's first pass visits every net that it routes or may rip up,
# and on this block that pass alone runs for half an hour. Each routed net
# is therefore lent to it as a special net, with its wires copied as fixed
# shapes and the wires themselves detached, and gets them back afterwards.
# Their global routing guides are dropped, because the router rejects a
# guide on a special net and nothing after detailed routing reads them.
#
# A net with a wire near the new routes is not held, so that the router
# keeps it to the full rule set and can move it: held shapes are kept
# only to plain spacing, and R27's trial left five M4 end-of-line and
# spacing markers between a held net and a new one. Near means within the
# halo of a global routing guide of a net still to be routed.
set halo [expr {int(1.0 * $dbu)}]
set bin [expr {int(5.0 * $dbu)}]
set region [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set bx [expr {([$box xMin] - $halo) / $bin}]} {$bx <= ([$box xMax] + $halo) / $bin} {incr bx} {
      for {set by [expr {([$box yMin] - $halo) / $bin}]} {$by <= ([$box yMax] + $halo) / $bin} {incr by} {
        dict lappend region "$bx,$by" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
}

proc near_region {region bin x0 y0 x1 y1} {
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $region "$bx,$by"]} {
        continue
      }
      foreach box [dict get $region "$bx,$by"] {
        lassign $box rx0 ry0 rx1 ry1
        if {$x0 <= $rx1 && $x1 >= $rx0 && $y0 <= $ry1 && $y1 >= $ry0} {
          return 1
        }
      }
    }
  }
  return 0
}

set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held {}
set near 0
set start [clock seconds]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set is_near 0
  $iterator begin $wire
  while {!$is_near && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[near_region $region $bin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set is_near 1
        break
      }
    }
  }
  if {$is_near} {
    incr near
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        if {$dx >= $dy} {
          set direction $odb::dbSBox_HORIZONTAL
        } else {
          set direction $odb::dbSBox_VERTICAL
        }
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] COREWIRE $direction [expr {min($dx, $dy)}]
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  lappend held $net $wire
}
puts "port_hold_eco: [expr {[llength $held] / 2}] routed nets held as fixed shapes\
  and $near near the new routes left to the router, in [expr {[clock seconds] - $start}] seconds"

# The router works out access points only for the cells of the nets that
# it routes. The stored ones are dropped first, because it crashes when it
# writes a mix of old and new ones back.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_eco_drc.rpt \
  -output_maze $::env(OBJECTS_DIR)/6_0_hold_eco_maze.log \
  -verbose 1
set violations [detailed_route_num_drvs]

# Held wires back
foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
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
report_checks -path_delay min -corner fast -group_path_count 20 -format end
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
close $report
