# ----------------------------------------------------------------------
# input_recover.tcl
# Setup on the partition's input paths won back from delay cells whose
# hold slack is to spare
# ----------------------------------------------------------------------

# The partition's input budget (450 ps after the mean clock arrival)
# leaves the top 50 ps of its 400 ps die budget for its own path to the
# partition's pin. Flat timing reads more: in R31 the top's path from the
# die pin took 94 ps (a hold buffer among it), and both clock paths take
# the whole die's tree with its 5% derate and no common-path credit, since
# the input's clock is that of a register elsewhere on the die. rx_valid
# into u_parser.receive_start read +100.3 ps alone and -20.3 ps flat, at
# the slow corner.
#
# The same paths carry more delay cells than hold needs. The flow's hold
# repair before routing and the gate-enable step (port_gate_enables.tcl)
# put them there on placement estimates, and the routed partition, with
# its clock trim, left them far over: rx_valid into receive_start had
# +98.0 ps of hold at the fast corner alone, ft_in[512] into
# u_feedthrough.feed_valid +113.5 ps behind three delay cells. Flat timing
# read hold on those inputs about 12 ps below the partition alone (R31:
# +43.9 ps on the receive group), the top's own view 10 ps.
#
# Here, for each data-input path under the setup reserve at the slow
# corner, the delay cells on it are taken one at a time, worst path first,
# and each may become another delay cell of the platform (any size and
# Vt) if every path through it keeps the hold floor at both corners and
# every load of it stays within the slew limit. Of the forms that bring
# its setup to the reserve, the one with the most hold is taken; if none
# does, the one with the most setup. Each cell is settled once. A swap
# keeps the cell's pins and the netlist's function; the routing that
# follows places and wires it.

namespace eval input_recover {}

proc input_recover::masters {} {
  set found {}
  foreach stem {HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach flavor {R L SL} {
      if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavor] ne "NULL"} {
        lappend found ${stem}_ASAP7_75t_$flavor
      }
    }
  }
  if {![llength $found]} {
    error "input_recover: the platform holds no delay cell"
  }
  return $found
}

# Every load of the cell's output within the slew limit (ps, any corner)
proc input_recover::slew_ok {name limit} {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slew_max] > $limit} {
      return 0
    }
  }
  return 1
}

# The first delay cell not yet settled on the data-input paths under the
# reserve at the slow corner, worst path first, or empty
proc input_recover::next_cell {ports reserve settled} {
  set paths [find_timing_paths -path_delay max -corner slow -from $ports -slack_max $reserve \
               -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {$name ni $settled && [string match HB* [get_property $inst ref_name]]} {
        return [list $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  return {}
}

# ports: the data inputs; reserve: setup slack wanted at the slow corner
# (ps); floor: hold slack kept through each cell at both corners (ps);
# slew_limit (ps); max_moves. Returns the swaps, as instance name, old
# master and new master.
proc input_recover::run {ports reserve floor slew_limit max_moves} {
  set masters [masters]
  set settled {}
  set moves {}
  set under [llength [find_timing_paths -path_delay max -corner slow -from $ports -slack_max $reserve \
                        -group_path_count 1000 -endpoint_path_count 1]]
  puts "input_recover: $under data-input endpoints under $reserve ps of setup at the slow corner"
  while {[llength $moves] < 3 * $max_moves} {
    set next [next_cell $ports $reserve $settled]
    if {$next eq {}} {
      break
    }
    lassign $next name path_slack endpoint
    lappend settled $name
    set pin [get_pins $name/Y]
    set original [get_property [get_cells $name] ref_name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set best {}
    foreach master $masters {
      if {$master eq $original} {
        continue
      }
      replace_cell $name $master
      set trial_setup [get_property $pin slack_max]
      set trial_hold [get_property $pin slack_min]
      if {$trial_hold >= $floor && $trial_setup > $setup + 0.5 && [slew_ok $name $slew_limit]} {
        if {$best eq {}} {
          set best [list $master $trial_setup $trial_hold]
        } else {
          lassign $best best_master best_setup best_hold
          set reaches [expr {$trial_setup >= $reserve}]
          set best_reaches [expr {$best_setup >= $reserve}]
          if {($reaches && !$best_reaches) ||
              ($reaches && $best_reaches && $trial_hold > $best_hold) ||
              (!$reaches && !$best_reaches && $trial_setup > $best_setup)} {
            set best [list $master $trial_setup $trial_hold]
          }
        }
      }
    }
    replace_cell $name $original
    if {$best eq {}} {
      puts [format "input_recover: %s (%s) kept, setup %.1f hold %.1f through it; path to %s at %.1f ps" \
              $name $original $setup $hold $endpoint $path_slack]
      continue
    }
    lassign $best master new_setup new_hold
    replace_cell $name $master
    lappend moves $name $original $master
    puts [format "input_recover: %s %s to %s, setup %.1f to %.1f, hold %.1f to %.1f ps through it (path to %s)" \
            $name $original $master $setup $new_setup $hold $new_hold $endpoint]
    if {[llength $moves] / 3 >= $max_moves} {
      break
    }
  }
  set under [llength [find_timing_paths -path_delay max -corner slow -from $ports -slack_max $reserve \
                        -group_path_count 1000 -endpoint_path_count 1]]
  puts "input_recover: [expr {[llength $moves] / 3}] swaps; $under data-input endpoints still under $reserve ps"
  return $moves
}
