# ----------------------------------------------------------------------
# top_hold_cells.tcl
# Delay cells on the load pins of hold endpoints that the resizer leaves
# ----------------------------------------------------------------------

# Sourced by top_eco.tcl after the resizer's hold repair. On R24's routed
# top the resizer stopped on g_port[2].u_idle.remaining[6] (RSZ-0064) with
# eleven endpoints still short at the fast corner, all of them fed from
# receive valids at the die pins, with 33 to 151 ps of setup slack on the
# same pins at the slow corner. Its buffers go at the driver of a shared
# net, where the other loads' setup slack bars them.
#
# Here each endpoint that still misses hold gets delay cells before one
# pin of its worst hold path: the cell input pin on that path (the
# endpoint included) with the most setup slack through it, so that only
# the paths through that pin are delayed. A pin takes cells only with
# HEADROOM ps of setup slack beyond the setup margin. The cell is chosen
# by timing it: the smallest delay cell that lifts the endpoint's hold
# slack at every corner to the hold margin, or the largest that keeps
# the setup margin through the pin. Up to HOLD_CELLS_CHAIN cells go in
# series before one pin. An endpoint that cannot reach zero hold slack so
# is listed and left; sign-off then reports it.
#
# Measured on R24's routed top before routing (trial outside any record):
# the idle detectors' counters and u_port6/rx_valid reach the margin or
# near it; ft_in[512] of u_port6, 4, 2 and 0 cannot, with setup slack of
# 27 to 41 ps against hold slack of -10 to -23 ps. Inside the partition
# that pin feeds the enable of a clock gate on the first level of the
# partition's clock tree (setup) and a register at its leaves (hold), so
# the window left at the top is narrower than the delay spread of any
# cell between the slow and fast corners.
#
# Timed on the placement estimate for the new nets and on sign-off's
# extracted parasitics for the rest, as the resizer's repair is.

namespace eval hold_cells {
  # Slowest first within a size: the regular Vt cells give the most delay
  variable cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  variable added {}
  # Stands in where the smallest delay cell breaks the setup margin
  variable fallback BUFx2_ASAP7_75t_SL
  # Setup slack beyond the margin that a pin needs to take a delay cell:
  # the fallback buffer took 17.5 to 17.8 ps of it at the slow corner
  variable headroom 20
}

# Worst slack of the paths to one pin over the ECO's corners
proc hold_cells::pin_slack {pin delay} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -to $pin -path_delay $delay -scenes $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Endpoint pins with hold slack under the limit at any corner
proc hold_cells::violators {limit} {
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                        -group_path_count 10000 -endpoint_path_count 1 \
                        -slack_max $limit -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

# Location of a pin in microns: the instance pin's centre, or the port's
proc hold_cells::pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "hold_cells: [get_full_name $pin] is not an instance pin"
  }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Worst slack of the paths through one pin over the ECO's corners
proc hold_cells::through_slack {pin delay} {
  set worst 1e30
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -through $pin -path_delay $delay -scenes $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The cell input pins of the endpoint's worst hold path, the endpoint
# included, each with the worst setup slack through it. A delay cell
# before one of them delays every path through it and no other.
proc hold_cells::candidates {endpoint} {
  # The paths that find_timing_paths returns are freed by its next call,
  # so the worst corner is found first and its path read at once
  set worst 1e30
  set worst_corner ""
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -to $endpoint -path_delay min -scenes $corner \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$slack < $worst} {
        set worst $slack
        set worst_corner $corner
      }
    }
  }
  set pins {}
  if {$worst_corner eq ""} {
    return $pins
  }
  set path_end [lindex [find_timing_paths -to $endpoint -path_delay min -scenes $worst_corner \
                          -group_path_count 1 -endpoint_path_count 1] 0]
  # The first point is the startpoint: a register's clock pin or a port
  foreach point [lrange [get_property $path_end points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [sta::sta_to_db_pin $pin] ne "NULL"} {
      lappend pins [get_full_name $pin]
    }
  }
  return [lmap name $pins {list [get_pins $name] [through_slack [get_pins $name] max]}]
}

# One endpoint: delay cells in series before the pin of its worst hold
# path that has the most setup slack through it, until hold meets the
# margin, the setup margin stops it, or the chain is full
proc hold_cells::mend_endpoint {endpoint index hold_margin setup_margin chain} {
  variable cells
  variable added
  variable fallback
  variable headroom
  set end_name [get_full_name $endpoint]
  set hold_before [pin_slack $endpoint min]
  if {$hold_before >= 0} {
    puts [format "hold_cells: %-48s hold %7.2f, mended by an earlier cell" $end_name $hold_before]
    return
  }
  set best ""
  set best_setup -1e30
  foreach candidate [candidates $endpoint] {
    lassign $candidate pin setup
    # Nearer the endpoint wins a tie: fewer other paths are delayed
    if {$setup >= $best_setup} {
      set best $pin
      set best_setup $setup
    }
  }
  if {$best eq "" || $best_setup < $setup_margin + $headroom} {
    puts [format "hold_cells: %-48s hold %7.2f, no pin on its path with %.0f ps of setup slack (best %.2f), left" \
            $end_name $hold_before [expr {$setup_margin + $headroom}] $best_setup]
    return
  }
  set name [get_full_name $best]
  set location [pin_location $best]
  set inserted {}
  for {set stage 0} {$stage < $chain} {incr stage} {
    if {[pin_slack $endpoint min] >= $hold_margin} {
      break
    }
    if {$stage > 0 && [through_slack $best max] < $setup_margin + $headroom} {
      break
    }
    # The resizer makes the names unique with a suffix of its own and
    # returns the new instance
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $name] \
                -location $location -buffer_name "hold_cell_${index}_${stage}" \
                -net_name "hold_cell_${index}_${stage}_net"]
    # Step up in delay while the setup margin holds, and back one step
    # where it breaks
    set kept ""
    foreach cell $cells {
      replace_cell $inst $cell
      if {[through_slack $best max] < $setup_margin} {
        break
      }
      set kept $cell
      if {[pin_slack $endpoint min] >= $hold_margin} {
        break
      }
    }
    if {$kept eq ""} {
      # The smallest delay cell breaks the setup margin. A cell is not
      # taken out again inside the global router's incremental session
      # (GRT-0013 on the merged net), so the fastest buffer stands in.
      set kept $fallback
    }
    replace_cell $inst $kept
    if {[through_slack $best max] < $setup_margin} {
      puts [format "hold_cells: %s %s leaves %.2f ps of setup slack through %s, under the margin" \
              [get_full_name $inst] $kept [through_slack $best max] $name]
    }
    lappend inserted "[get_full_name $inst] $kept"
    lappend added [get_full_name $inst]
  }
  puts [format "hold_cells: %-48s hold %7.2f -> %7.2f  before %s  setup through it %7.2f -> %7.2f  cells %s" \
          $end_name $hold_before [pin_slack $endpoint min] $name $best_setup \
          [through_slack $best max] [expr {[llength $inserted] ? [join $inserted ", "] : "none"}]]
}

proc hold_cells::run {hold_margin setup_margin chain} {
  set pins [violators 0]
  puts "hold_cells: [llength $pins] endpoint pins below zero hold slack after the resizer"
  set index 0
  foreach pin $pins {
    mend_endpoint $pin $index $hold_margin $setup_margin $chain
    incr index
  }
  set left [violators 0]
  puts "hold_cells: [llength $hold_cells::added] delay cells added, [llength $left] endpoint pins still below zero"
  foreach pin $left {
    puts [format "hold_cells: left %-48s hold %7.2f setup %7.2f" [get_full_name $pin] \
            [pin_slack $pin min] [pin_slack $pin max]]
  }
}
