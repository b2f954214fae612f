# ----------------------------------------------------------------------
# clock_skew.tcl
# Port register clock arrival and partition path skew
# ----------------------------------------------------------------------

# Sourced by flat_timing.tcl once the flat design is timed. The bar is
# FLAT_SKEW_BAR_PS there.

set skew_failed 0
set skew_problems {}

# Arrival of the rising clock at a register clock pin, midway between
# the early and late clock, in ps. Only clock paths count.
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\(clock (prop|ideal)\)} [$path tag]]} {
                dict lappend found $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $found min]]
    set late  [tcl::mathfunc::max {*}[dict get $found max]]
    return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------

# Flip-flops only. The SRAMs and clock gates are not sinks of the tree.
set register_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set instance [$pin instance]
    if {[string match fakeram* [get_property $instance ref_name]]} continue
    dict set register_clock [get_full_name $instance] $pin
}

set arrival {}
set unclocked 0
dict for {instance pin} $register_clock {
    set time [clock_arrival $pin]
    if {$time eq ""} {
        incr unclocked
        continue
    }
    dict set arrival $instance $time
}
if {![dict size $arrival]} {
    lappend skew_problems "no register has a clock arrival"
}
set all_times [dict values $arrival]
set mean_arrival [expr {[llength $all_times] ? [tcl::mathop::+ 0.0 {*}$all_times] / [llength $all_times] : 0.0}]

# Registers of one level among the given pins
proc registers_in {pins level} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        if {[level_of $instance] eq $level && [dict exists $::arrival $instance]} {
            dict set found $instance 1
        }
    }
    return [dict keys $found]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# The scan enable reaches every flip-flop, so it marks no port register
set quiet_inputs {clk axi_clk scan_en}

set groups {}
foreach instance $flat(instances) {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        if {[get_property $pin name] in $quiet_inputs} continue
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    lappend groups $instance inputs \
        [registers_in [get_fanout -from $inputs -endpoints_only -flat] $instance]
    lappend groups $instance outputs \
        [registers_in [get_fanin -to $outputs -startpoints_only -flat] $instance]
}

set top_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni $quiet_inputs} {
        lappend top_inputs $port
    }
}
lappend groups top inputs \
    [registers_in [get_fanout -from $top_inputs -endpoints_only -flat] top]
lappend groups top outputs \
    [registers_in [get_fanin -to [all_outputs] -startpoints_only -flat] top]

# Top registers that face a partition pin
set partition_inputs {}
set partition_outputs {}
foreach pin [get_pins u_port*/*] {
    if {[get_property $pin name] in $quiet_inputs} continue
    if {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
    } else {
        lappend partition_outputs $pin
    }
}
lappend groups top "to partitions" \
    [registers_in [get_fanin -to $partition_inputs -startpoints_only -flat] top]
lappend groups top "from partitions" \
    [registers_in [get_fanout -from $partition_outputs -endpoints_only -flat] top]

puts "\n=== Clock arrival at port registers, mode $flat(mode), corner $flat(corner) ==="
if {!$flat(propagated)} {
    puts "Ideal clocks: the arrivals below are the unbuffered network's, which the checks do not use"
}
puts [format "Mean over %d flip-flops %.1f ps, %d without a clock" \
          [llength $all_times] $mean_arrival $unclocked]
puts [format "  %-8s  %-16s  %6s  %8s  %8s  %8s  %12s" \
          level group count "min ps" "max ps" "mean ps" "off mean ps"]
foreach {level group registers} $groups {
    if {![llength $registers]} {
        lappend skew_problems "no $group registers found in $level"
        puts [format "  %-8s  %-16s  %6d" $level $group 0]
        continue
    }
    set times [lmap register $registers {dict get $arrival $register}]
    set least [tcl::mathfunc::min {*}$times]
    set most  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}]
    set off   [expr {max(abs($least - $mean_arrival), abs($most - $mean_arrival))}]
    puts [format "  %-8s  %-16s  %6d  %8.1f  %8.1f  %8.1f  %12.1f" \
              $level $group [llength $times] $least $most $mean $off]
}

# ----------------------------------------------------------------------
# Partition to partition paths
# ----------------------------------------------------------------------

# Each partition output that reaches a register in another partition,
# grouped by source, bus and destination. Skew is the capturing
# register's arrival less the launching one's.
set rows {}
foreach source $flat(instances) {
    foreach pin [get_pins $source/*] {
        if {[get_property $pin direction] eq "input"} continue
        set captures {}
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            set instance [get_full_name [$end instance]]
            set destination [level_of $instance]
            if {$destination eq "top" || $destination eq $source} continue
            if {![dict exists $arrival $instance]} continue
            dict set captures $instance $destination
        }
        if {![dict size $captures]} continue
        set launches [registers_in [get_fanin -to $pin -startpoints_only -flat] $source]
        set bus [lindex [split [get_property $pin name] _] 0]
        foreach launch $launches {
            dict for {capture destination} $captures {
                set key [list $source $bus $destination]
                set value [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
                if {![dict exists $rows $key]} {
                    dict set rows $key [list 0 $value $value 0.0 {}]
                }
                lassign [dict get $rows $key] count least most worst pair
                incr count
                if {abs($value) > abs($worst) || $pair eq {}} {
                    set worst $value
                    set pair "$launch > $capture"
                }
                dict set rows $key [list $count [expr {min($least, $value)}] \
                                        [expr {max($most, $value)}] $worst $pair]
            }
        }
    }
}

puts [format "Elapsed %.0f s" [elapsed_run_time]]

puts "\n=== Partition to partition skew, mode $flat(mode), corner $flat(corner) ==="
puts [format "  %-8s  %-5s  %-8s  %6s  %8s  %8s  %s" \
          from bus to pairs "min ps" "max ps" "worst pair"]
set worst_skew 0.0
dict for {key row} $rows {
    lassign $key source bus destination
    lassign $row count least most worst pair
    puts [format "  %-8s  %-5s  %-8s  %6d  %8.1f  %8.1f  %s" \
              $source $bus $destination $count $least $most $pair]
    if {abs($worst) > abs($worst_skew)} {
        set worst_skew $worst
    }
    if {$flat(propagated) && abs($worst) > $flat(skew_bar)} {
        lappend skew_problems [format "%s %s to %s skew %.1f ps" $source $bus $destination $worst]
    }
}

# Every column carries the receive feedthrough and the core bus from
# its north partition to its south one
for {set column 0} {$column < 4} {incr column} {
    set north u_port[expr {2 * $column}]
    set south u_port[expr {2 * $column + 1}]
    foreach bus {ft core} {
        if {![dict exists $rows [list $north $bus $south]]} {
            lappend skew_problems "no register pair from $north $bus to $south"
        }
    }
}

set skew_summary [format "worst %.1f ps over %d buses, bar %s ps" \
                      $worst_skew [dict size $rows] $flat(skew_bar)]
if {[llength $skew_problems]} {
    set skew_failed 1
    foreach problem $skew_problems {
        puts "Skew: $problem"
    }
    puts "SKEW FAIL $flat(mode) $flat(corner): [join $skew_problems {; }]"
} elseif {!$flat(propagated)} {
    puts "SKEW NO CLOCK TREE $flat(mode) $flat(corner): ideal clocks, not judged; $skew_summary"
} elseif {$flat(development)} {
    puts "SKEW NO PARASITICS $flat(mode) $flat(corner): development netlists, not a sign-off result; $skew_summary"
} else {
    puts "SKEW PASS $flat(mode) $flat(corner): $skew_summary"
}
