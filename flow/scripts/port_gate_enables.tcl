# ----------------------------------------------------------------------
# port_gate_enables.tcl
# Delay cells on the register side of inputs that enable a clock gate
# ----------------------------------------------------------------------

# Sourced by port_clock_balance.tcl once the tree is built and balanced
# and the constraints have been read on it, ahead of timing repair.
#
# An input that drives the enable of a clock gate and registers beside it
# has two ends a whole branch apart: the gate takes its clock early in the
# tree (setup) and the registers at its leaves (hold). R24's views gave
# ft_in[512], which enables the feedthrough's route-field gate and feeds
# the feedthrough's valid register, 48.5 ps of setup and 119.0 ps of hold
# need at the fast corner, where a data pin beside it needs -40.4 and
# 72.5 ps. The window that this leaves at the top is narrower than any
# cell's delay spread between the corners, so the top missed hold there
# (R26: -9.0 ps at the fast corner). The resizer's hold repair makes it
# worse: it puts its buffer ahead of the split, where the gate's setup
# takes it too.
#
# Here the register side of each such input, the loads on the gate's
# enable net other than gates, takes delay cells after the split, until
# data that changes at the gate's own clock arrival would still meet hold
# at those registers with the margin at the fast corner, or until the
# register side's setup slack at the slow corner would fall below the
# gate's own (or below the floor that the caller gives): the gate then
# still sets the input's setup need, and the input's hold need falls by
# the delay added. A cell that breaks that reserve comes out again. The
# gate side is untouched.
#
# Timed on the placement estimate, as the repair that follows is. At the
# tree stage of R26's placed partition (trial, not recorded): ft_in[512]
# took HB4, HB4 and HB3 for 61.6 ps of hold at the fast corner and 210 ps
# of its 319 ps of setup slack at the slow corner, down to the gate's
# 108 ps; rx_valid took one HB2.

namespace eval gate_enables {
  # Slowest first within a size: the regular Vt cells give the most delay
  variable cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  variable added {}
}

proc gate_enables::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc gate_enables::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Nets reached from a port through buffers only, each with its non-buffer
# loads as {net {pin ...}}
proc gate_enables::buffered_nets {port_net} {
  set found {}
  set queue [list $port_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    lappend found [list $net $loads]
  }
  return $found
}

# Worst slack of the paths through a set of pins in one scene
proc gate_enables::through_slack {pins delay scene} {
  set worst 1e30
  foreach path_end [find_timing_paths -through [get_pins $pins] -path_delay $delay -scenes $scene \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Arrival of the port's data on the worst fast-corner hold path through
# the pins: the path's first point
proc gate_enables::port_arrival {pins scene} {
  set path_end [lindex [find_timing_paths -through [get_pins $pins] -path_delay min -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "gate_enables: no hold path through $pins"
  }
  set point [lindex [get_property $path_end points] 0]
  return [get_property $point arrival]
}

# The hold slack at the register side for data that changes at the gate's
# clock arrival
proc gate_enables::early_slack {pins gate_arrival scene} {
  set slack [through_slack $pins min $scene]
  set arrival [port_arrival $pins $scene]
  return [expr {$slack - ($arrival - $gate_arrival)}]
}

proc gate_enables::pin_location {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
               [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# Takes an inserted cell out again, its loads back on its input net
proc gate_enables::remove_cell {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  set input [[$db_inst findITerm A] getNet]
  set output [[$db_inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $db_inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  [$db_inst findITerm A] disconnect
  [$db_inst findITerm Y] disconnect
  odb::dbInst_destroy $db_inst
  odb::dbNet_destroy $output
}

proc gate_enables::mend {port net gates rest hold_margin setup_reserve chain slow fast} {
  variable cells
  variable added
  set port_name [$port getName]
  # The earliest clock among the gates that the net enables
  set gate_arrival 1e30
  foreach gate $gates {
    set clock_pin [get_pins [file dirname $gate]/CLK]
    set arrival [get_property $clock_pin arrival_min_rise]
    if {$arrival < $gate_arrival} {
      set gate_arrival $arrival
    }
  }
  set hold_before [early_slack $rest $gate_arrival $fast]
  set setup_before [through_slack $rest max $slow]
  # The register side keeps at least the gate's own setup slack, so that
  # the gate still sets the input's setup need
  set gate_setup [through_slack $gates max $slow]
  set setup_reserve [expr {max($setup_reserve, $gate_setup)}]
  puts [format "gate_enables: %-14s gates %s, clock %.2f ps, setup %.2f; register side %d pins, hold from the gate's clock %.2f, setup %.2f; reserve %.2f" \
          $port_name $gates $gate_arrival $gate_setup [llength $rest] $hold_before $setup_before $setup_reserve]
  if {$hold_before >= $hold_margin} {
    return
  }
  set location [pin_location [lindex $rest 0]]
  set loads $rest
  set inserted {}
  for {set stage 0} {$stage < $chain} {incr stage} {
    if {[early_slack $rest $gate_arrival $fast] >= $hold_margin} {
      break
    }
    if {[through_slack $rest max $slow] < $setup_reserve} {
      break
    }
    set index [llength $added]
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $loads -location $location \
                -buffer_name "gate_enable_delay_$index" -net_name "gate_enable_delay_${index}_net"]
    set kept ""
    foreach cell $cells {
      replace_cell $inst $cell
      if {[through_slack $rest max $slow] < $setup_reserve} {
        break
      }
      set kept $cell
      if {[early_slack $rest $gate_arrival $fast] >= $hold_margin} {
        break
      }
    }
    if {$kept eq ""} {
      # Even the smallest cell breaks the reserve: it comes out again
      remove_cell $inst
      break
    }
    replace_cell $inst $kept
    lappend added [get_full_name $inst]
    lappend inserted "[get_full_name $inst] $kept"
    # The next cell goes before this one
    set loads [list "[get_full_name $inst]/A"]
  }
  puts [format "gate_enables: %-14s hold from the gate's clock %.2f -> %.2f, setup %.2f -> %.2f, cells %s" \
          $port_name $hold_before [early_slack $rest $gate_arrival $fast] \
          $setup_before [through_slack $rest max $slow] \
          [expr {[llength $inserted] ? [join $inserted ", "] : "none"}]]
}

proc gate_enables::run {hold_margin setup_reserve chain slow fast} {
  variable added
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {CLOCK POWER GROUND}} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] eq "CLOCK"} continue
    foreach entry [buffered_nets $port_net] {
      lassign $entry net loads
      set gates {}
      set rest {}
      foreach load $loads {
        set inst [$block findInst [file dirname $load]]
        if {[is_gate $inst]} {
          if {[file tail $load] eq "ENA"} {
            lappend gates $load
          }
        } else {
          lappend rest $load
        }
      }
      if {[llength $gates] && [llength $rest]} {
        mend $bterm $net $gates $rest $hold_margin $setup_reserve $chain $slow $fast
        incr count
      }
    }
  }
  puts "gate_enables: $count enable nets with a register side, [llength $added] delay cells added"
}
