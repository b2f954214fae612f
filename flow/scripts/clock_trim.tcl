# ----------------------------------------------------------------------
# clock_trim.tcl
# Clock groups trimmed to each other on sign-off's parasitics by Vt swaps
# ----------------------------------------------------------------------

# Both levels build and balance their trees on placement parasitics, and
# routing then parts groups of clock sinks that must take their clock
# together. In R29, read on sign-off's parasitics at the slow corner, the
# partition's receive registers took their clock 21 ps after its
# feedthrough registers (mean 323 against 302 ps) and its core-side output
# registers at 309 ps; at the tree stage the three lay within 11 ps. Flat
# timing reads these offsets, plus the partitions' clock pins' own spread
# in the top, as partition-to-partition skew.
#
# This step reads each group's mean clock arrival at every corner on the
# extracted wires and swaps the Vt flavor (R, L, SL) of clock cells that
# lie ahead of some groups but not of all, one cell at a time, each move
# the one that narrows the groups' spread most at the worst corner, until
# no move narrows it by the step. A cell is a candidate only if it lies
# ahead of every sampled sink of each group that it reaches, so that a
# move shifts whole groups. Clock gates keep their flavor. A Vt swap keeps
# the cell's footprint and pins, so no wire moves.
#
# A sink's arrival is the midpoint of its early and late clock, as in the
# flat timing script's skew check.

namespace eval clock_trim {}

# Midpoint of the early and late rising clock arrival (ps) at a pin in one
# scene, as report_arrival gives them ("(clk ^) r early:late")
proc clock_trim::arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text match early late]} {
    error "clock_trim: no rising clock arrival at [get_full_name $pin] in scene $scene: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean arrival of each group at each corner: dict corner -> group -> ps
proc clock_trim::means {groups corners} {
  set result [dict create]
  foreach corner $corners {
    dict for {group pins} $groups {
      set total 0.0
      foreach pin $pins {
        set total [expr {$total + [arrival $pin $corner]}]
      }
      dict set result $corner $group [expr {$total / [llength $pins]}]
    }
  }
  return $result
}

# Widest spread of the groups' means over the corners
proc clock_trim::spread {means} {
  set worst 0.0
  dict for {corner values} $means {
    set values [dict values $values]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

proc clock_trim::report {title means} {
  puts "clock_trim: $title"
  dict for {corner values} $means {
    set times [dict values $values]
    set line [format "  %-8s spread %5.1f ps:" $corner \
                [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    dict for {group time} $values {
      append line [format " %s %.1f" $group $time]
    }
    puts $line
  }
}

# The same cell in the other Vt flavors that the libraries hold
proc clock_trim::flavors {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name match stem flavor]} {
    return {}
  }
  set found {}
  foreach other {R L SL} {
    if {$other ne $flavor && [[ord::get_db] findMaster $stem$other] ne "NULL"} {
      lappend found $stem$other
    }
  }
  return $found
}

# The clock cell that drives a net, and its clock input, or empty at a port
# or at a cell that is neither a buffer, an inverter nor a clock gate
proc clock_trim::upstream {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [list $inst [$inst findITerm CLK] 1]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [list $inst [$inst findITerm A] 0]
    }
    return {}
  }
  return {}
}

# Cells ahead of some groups but not all, and ahead of every sampled sink
# of each group that they reach
proc clock_trim::candidates {groups} {
  set block [ord::get_db_block]
  set reach [dict create]
  set sinks 0
  dict for {group pins} $groups {
    foreach pin $pins {
      incr sinks
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL"} {
        set found [upstream $net]
        if {$found eq {}} {
          break
        }
        lassign $found inst input is_gate
        if {!$is_gate} {
          dict lappend reach [$inst getName] [list $group [get_full_name $pin]]
        }
        set net [$input getNet]
      }
    }
  }
  set cells {}
  dict for {name entries} $reach {
    set entries [lsort -unique $entries]
    set reached [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    if {[llength $reached] == [dict size $groups]} {
      continue
    }
    set whole 1
    foreach group $reached {
      set count [llength [lsearch -all -index 0 $entries $group]]
      if {$count != [llength [dict get $groups $group]]} {
        set whole 0
      }
    }
    if {$whole && [llength [flavors [[[$block findInst $name] getMaster] getName]]]} {
      lappend cells [$block findInst $name]
    }
  }
  return $cells
}

# Greedy moves while each narrows the spread by at least the step (ps), at
# most max_moves of them. groups: dict name -> clock pins (STA pins).
# Returns the swaps made, as instance name and master name.
proc clock_trim::run {groups corners step max_moves} {
  set cells [candidates $groups]
  puts "clock_trim: [dict size $groups] groups, [llength $cells] candidate cells"
  set means [means $groups $corners]
  report "group means before the trim, sign-off's parasitics" $means
  set current [spread $means]
  set swaps {}
  for {set move 0} {$move < $max_moves} {incr move} {
    set best_spread $current
    set best {}
    foreach inst $cells {
      set original [[$inst getMaster] getName]
      foreach master [flavors $original] {
        replace_cell [$inst getName] $master
        set trial [spread [means $groups $corners]]
        if {$trial < $best_spread} {
          set best_spread $trial
          set best [list $inst $master]
        }
      }
      replace_cell [$inst getName] $original
    }
    if {$best eq {} || $current - $best_spread < $step} {
      break
    }
    lassign $best inst master
    puts [format "clock_trim: %s %s to %s, spread %.1f to %.1f ps" [$inst getName] \
            [[$inst getMaster] getName] $master $current $best_spread]
    replace_cell [$inst getName] $master
    lappend swaps [$inst getName] $master
    set current $best_spread
  }
  report "group means after [expr {[llength $swaps] / 2}] swaps" [means $groups $corners]
  return $swaps
}

# Every nth register clock pin behind the named pins (inputs: the
# registers that they feed; outputs: those that feed them)
proc clock_trim::register_sample {ports direction nth} {
  if {$direction eq "input"} {
    set found [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set found [get_fanin -to $ports -startpoints_only -flat]
  }
  set names {}
  foreach pin $found {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [$pin instance]
    if {[string match fakeram* [get_property $inst ref_name]]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock ne ""} {
      lappend names [get_full_name $clock]
    }
  }
  set names [lsort -unique $names]
  set sample {}
  for {set i 0} {$i < [llength $names]} {incr i $nth} {
    lappend sample [get_pins [lindex $names $i]]
  }
  if {![llength $sample]} {
    error "clock_trim: no registers behind [llength $ports] $direction pins"
  }
  return $sample
}
