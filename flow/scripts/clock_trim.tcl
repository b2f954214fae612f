# ----------------------------------------------------------------------
# clock_trim.tcl
# Clock groups trimmed to each other on sign-off's parasitics, by Vt swaps
# (run) or by other cells for the tree stage's delay buffers (delay_run)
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

# ----------------------------------------------------------------------
# Delay trim on the buses' register pairs
# ----------------------------------------------------------------------

# The partition's trim. Flat timing reads, for each bit of a bus from one
# partition to the next, the capturing register's clock arrival less the
# launching one's, and bars more than 30 ps either way. Every partition is
# the same, so the partition alone holds both ends of each pair: the
# launching registers behind one of its outputs and the capturing ones
# behind the input that the output reaches in the next partition. The
# clock pins' own offsets are the top's, which trims them there.
#
# The moves are the tree stage's delay buffers ahead of the clock gates
# (clock_delay_*): each may take another buffer or delay cell of the
# platform in any Vt flavor, so a branch moves by steps of a few ps. A
# move must not make any branch earlier, so that no input path loses
# setup and the free branch stays where it is (R30 lost 0.7 ps of flat
# setup when a shared buffer was made faster). Each move is judged on the
# worst pair at every corner; the shift of each group of registers that
# shares its delay buffers is read at sampled registers, and the whole set
# of pairs is read again on the timing after each move.

# Clock pins of the registers behind a pin (input: the registers that it
# feeds; output: those that feed it), SRAMs and clock gates left out
proc clock_trim::register_clocks {pin direction} {
  if {$direction eq "input"} {
    set found [get_fanout -from $pin -endpoints_only -flat]
  } else {
    set found [get_fanin -to $pin -startpoints_only -flat]
  }
  set names {}
  foreach end $found {
    if {[get_property $end is_port]} {
      continue
    }
    set inst [$end instance]
    set ref [get_property $inst ref_name]
    if {[string match fakeram* $ref] || [string match ICG* $ref]} {
      continue
    }
    set clock [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock ne ""} {
      lappend names [get_full_name $clock]
    }
  }
  return [lsort -unique $names]
}

# Register pairs of a bus. bits: list of {output input}, the partition's
# output and the input of the next partition that it reaches. Returns a
# list of {launch clock pins} {capture clock pins}, one entry a bit.
proc clock_trim::bus_pairs {bits} {
  set pairs {}
  foreach bit $bits {
    lassign $bit output input
    set launch  [register_clocks [get_ports $output] output]
    set capture [register_clocks [get_ports $input] input]
    if {[llength $launch] && [llength $capture]} {
      lappend pairs [list $launch $capture]
    }
  }
  if {![llength $pairs]} {
    error "clock_trim: no register pair on [llength $bits] bits"
  }
  return $pairs
}

# Arrival (midpoint) of each named clock pin at each corner:
# dict pin -> corner -> ps
proc clock_trim::arrivals {names corners} {
  set result [dict create]
  foreach name $names {
    set pin [get_pins $name]
    foreach corner $corners {
      dict set result $name $corner [arrival $pin $corner]
    }
  }
  return $result
}

# Worst pair over the buses and corners, with arrivals shifted by group:
# returns {skew ps} {bus corner launch capture} {score}. The score lists
# the magnitude of each bus's least and greatest skew at each corner,
# largest first, so that moves compare on the worst pair first and then
# on the next bus end (see better).
proc clock_trim::worst_pair {buses arrivals corners {shifts {}} {group_of {}}} {
  set worst 0.0
  set where {}
  set ends {}
  dict for {bus pairs} $buses {
    foreach corner $corners {
      set least {}
      set most {}
      foreach pair $pairs {
        lassign $pair launch capture
        foreach l $launch {
          set tl [dict get $arrivals $l $corner]
          if {[dict size $shifts]} {
            set tl [expr {$tl + [dict get $shifts [dict get $group_of $l] $corner]}]
          }
          foreach c $capture {
            set tc [dict get $arrivals $c $corner]
            if {[dict size $shifts]} {
              set tc [expr {$tc + [dict get $shifts [dict get $group_of $c] $corner]}]
            }
            set skew [expr {$tc - $tl}]
            if {$least eq {} || $skew < $least} {
              set least $skew
            }
            if {$most eq {} || $skew > $most} {
              set most $skew
            }
            if {abs($skew) > abs($worst) || $where eq {}} {
              set worst $skew
              set where [list $bus $corner $l $c]
            }
          }
        }
      }
      lappend ends [expr {max(0.0, -$least)}] [expr {max(0.0, $most)}]
    }
  }
  return [list $worst $where [lsort -real -decreasing $ends]]
}

# A score is better than another when, taken from the largest, its first
# differing end is lower by the step, none before it higher by more than
# the tolerance (ps). A move that leaves the worst pair where it is but
# lowers another bus end opens the way for a move that then lowers the
# worst (the feedthrough branch later once the core-side branch is).
proc clock_trim::better {score reference step {tolerance 0.05}} {
  foreach a $score b $reference {
    if {$a < $b - $step} {
      return 1
    }
    if {$a > $b + $tolerance} {
      return 0
    }
  }
  return 0
}

# The tree stage's delay buffers ahead of a register's clock pin, upstream
# first, as an ordered list of instance names
proc clock_trim::delay_buffers_ahead {pin_name} {
  set found {}
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {$net ne "NULL"} {
    set up [upstream $net]
    if {$up eq {}} {
      break
    }
    lassign $up inst input is_gate
    if {[string match clock_delay_* [$inst getName]]} {
      set found [linsert $found 0 [$inst getName]]
    }
    set net [$input getNet]
  }
  return $found
}

# Buffers and delay cells that may stand in for a delay buffer
proc clock_trim::delay_masters {} {
  set found {}
  foreach stem {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
    foreach flavor {R L SL} {
      if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavor] ne "NULL"} {
        lappend found ${stem}_ASAP7_75t_$flavor
      }
    }
  }
  return $found
}

# Greedy delay moves on the pairs of the buses (dict bus -> pairs from
# bus_pairs), each the one with the best score over the corners (better),
# while each betters the score by the step (ps), at most max_moves, with
# no group's clock made earlier than by the tolerance (ps) and no load of
# a moved cell over the slew limit (ps, the first corner). Returns the
# moves made, as instance name and master name.
proc clock_trim::delay_run {buses corners step max_moves slew_limit {tolerance 0.2}} {
  set block [ord::get_db_block]
  # Registers and their groups (the delay buffers ahead of them)
  set names {}
  dict for {bus pairs} $buses {
    foreach pair $pairs {
      lappend names {*}[lindex $pair 0] {*}[lindex $pair 1]
    }
  }
  set names [lsort -unique $names]
  set group_of [dict create]
  set members [dict create]
  foreach name $names {
    set group [join [delay_buffers_ahead $name] +]
    dict set group_of $name $group
    dict lappend members $group $name
  }
  # Sampled registers: up to four of each group
  set samples [dict create]
  dict for {group pins} $members {
    set step_n [expr {max(1, [llength $pins] / 4)}]
    set chosen {}
    for {set i 0} {$i < [llength $pins] && [llength $chosen] < 4} {incr i $step_n} {
      lappend chosen [lindex $pins $i]
    }
    dict set samples $group $chosen
  }
  set cells {}
  dict for {group pins} $members {
    foreach name [split $group +] {
      if {$name ne "" && $name ni $cells} {
        lappend cells $name
      }
    }
  }
  puts "clock_trim: [dict size $buses] buses, [llength $names] registers in [dict size $members] groups, [llength $cells] delay buffers"
  dict for {group pins} $members {
    puts [format "clock_trim:   %4d registers behind {%s}" [llength $pins] [string map {+ { }} $group]]
  }

  set arrivals [arrivals $names $corners]
  lassign [worst_pair $buses $arrivals $corners] current where score
  puts [format "clock_trim: worst pair %.1f ps before the trim (%s); bus ends %s" $current $where \
          [lmap end $score {format %.1f $end}]]
  set masters [delay_masters]
  set moves {}
  for {set move 0} {$move < $max_moves} {incr move} {
    # Sampled arrivals now, each group's mean
    set base [dict create]
    dict for {group pins} $samples {
      foreach corner $corners {
        set total 0.0
        foreach pin $pins {
          set total [expr {$total + [arrival [get_pins $pin] $corner]}]
        }
        dict set base $group $corner [expr {$total / [llength $pins]}]
      }
    }
    set best_score $score
    set best {}
    foreach cell $cells {
      set inst [$block findInst $cell]
      set original [[$inst getMaster] getName]
      foreach master $masters {
        if {$master eq $original} {
          continue
        }
        replace_cell $cell $master
        # The moved cell's loads within the slew limit
        set slew_ok 1
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          if {[get_property $pin slew_max] > $slew_limit} {
            set slew_ok 0
          }
        }
        set shifts [dict create]
        set earlier 0
        dict for {group pins} $samples {
          foreach corner $corners {
            set total 0.0
            foreach pin $pins {
              set total [expr {$total + [arrival [get_pins $pin] $corner]}]
            }
            set shift [expr {$total / [llength $pins] - [dict get $base $group $corner]}]
            dict set shifts $group $corner $shift
            if {$shift < -$tolerance} {
              set earlier 1
            }
          }
        }
        if {$slew_ok && !$earlier} {
          set trial [lindex [worst_pair $buses $arrivals $corners $shifts $group_of] 2]
          if {[better $trial $score $step] && ($best eq {} || [better $trial $best_score 0.1 0.1])} {
            set best_score $trial
            set best [list $cell $master]
          }
        }
      }
      replace_cell $cell $original
    }
    if {$best eq {}} {
      break
    }
    lassign $best cell master
    set from [[[$block findInst $cell] getMaster] getName]
    replace_cell $cell $master
    set arrivals [arrivals $names $corners]
    lassign [worst_pair $buses $arrivals $corners] actual where actual_score
    puts [format "clock_trim: %s %s to %s, worst pair %.1f to %.1f ps (%s); bus ends %s, %s expected" \
            $cell $from $master $current $actual $where [lmap end $actual_score {format %.1f $end}] \
            [lmap end $best_score {format %.1f $end}]]
    if {![better $actual_score $score 0.0]} {
      replace_cell $cell $from
      set arrivals [arrivals $names $corners]
      puts "clock_trim: move taken back, the pairs read no better than before it"
      break
    }
    lappend moves $cell $master
    set current $actual
    set score $actual_score
  }
  foreach corner $corners {
    lassign [worst_pair $buses $arrivals [list $corner]] skew where
    puts [format "clock_trim: worst pair after %d moves, %s: %.1f ps (%s)" \
            [expr {[llength $moves] / 2}] $corner $skew $where]
  }
  return $moves
}

# The partition's two buses: the feedthrough bus reaches the next
# partition's receive inputs, the core bus its feedthrough inputs (the
# constant route bit 10 is tied in the top, ft_in[524])
proc clock_trim::partition_buses {} {
  set ft {}
  for {set i 0} {$i < 512} {incr i} {
    lappend ft [list "ft_out\[$i\]" "rx_data\[$i\]"]
  }
  lappend ft [list {ft_out[512]} rx_valid] [list {ft_out[513]} rx_start]
  set core {}
  for {set i 0} {$i < 512} {incr i} {
    lappend core [list "core_data\[$i\]" "ft_in\[$i\]"]
  }
  lappend core [list core_valid {ft_in[512]}] [list core_start {ft_in[513]}]
  for {set i 0} {$i < 44} {incr i} {
    if {$i == 10} {
      continue
    }
    lappend core [list "core_route\[$i\]" "ft_in\[[expr {514 + $i}]\]"]
  }
  return [dict create ft [bus_pairs $ft] core [bus_pairs $core]]
}
