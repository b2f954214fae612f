# ----------------------------------------------------------------------
# clock_branches.tcl
# Clock branch building and balancing procedures
# ----------------------------------------------------------------------

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# A buffer driving a new clock net from an existing one
proc new_branch {name driver_net master} {
    set block [ord::get_db_block]
    set net  [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    [$inst findITerm A] connect $driver_net
    [$inst findITerm Y] connect $net
    return $inst
}

proc move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Leaf nets and sink pins of a branch, through the tree's buffers, but not
# into the nets named in stop, which are branches of their own
proc branch_tree {net {stop {}}} {
    set leaves {}
    set sinks {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set has_sink 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || ([is_clock_gate $inst] && [$iterm getMTerm] ne "NULL"
                                               && [[$iterm getMTerm] getName] eq "CLK")} {
                # The tree builder's dummy loads drive nothing
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                        && [[$output getNet] getName] ni $stop} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                set has_sink 1
            }
        }
        if {$has_sink} {
            lappend leaves $current
        }
    }
    return [list $leaves $sinks]
}

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
            error "clock_branches: no clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "clock_branches: branch without sinks"
    }
    return [expr {$total / $count}]
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "clock_branches: net [$net getName] has no driver"
}

# The driver instance of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock_branches: net [$net getName] has no driver"
}

# With clock_delay_ahead_of_gates set (the partition), a branch that a
# clock gate drives takes its delay ahead of the gate, on
# the gate's clock pin alone, so that the gate's clock arrives as late as
# the branch allows and its enable has that much more of the cycle. A
# gate on the tree's second level ahead of a branch of 180 ps left the
# enable from a partition pin 48 ps of setup at that pin at the fast
# corner against -40 ps for the register inputs beside it (R24).
proc add_delay {name count delay_cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    for {set i 0} {$i < $count} {incr i} {
        set driver [net_driver [$block findNet $name]]
        set index [incr ::clock_delay_index]
        lassign [$driver getLocation] x y
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[info exists ::clock_delay_ahead_of_gates] && $::clock_delay_ahead_of_gates
            && [is_clock_gate $driver]} {
            insert_buffer -buffer_cell $delay_cell \
                -load_pins [list [get_full_name [get_pins [$driver getName]/CLK]]] \
                -location $location -buffer_name clock_delay_$index -net_name clock_delay_$index
        } else {
            insert_buffer -net [get_nets $name] -buffer_cell $delay_cell -location $location \
                -buffer_name clock_delay_$index -net_name clock_delay_$index
        }
    }
}

# Each branch's mean arrival at its sinks, plus its offset, is raised
# towards the latest branch's by delay buffers at the branch root, one at a
# time, until the shortfall is under half the last buffer's step. The
# target stays fixed, so no branch is pushed past the latest one.
proc balance_branches {names offsets delay_cell threshold} {
    set block [ord::get_db_block]
    if {![info exists ::clock_delay_index]} {
        set ::clock_delay_index 0
    }

    set branches {}
    set means {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "clock_branches: branch net $name is missing"
        }
        lassign [branch_tree $net $names] leaves sinks
        set pins {}
        foreach sink $sinks {
            lappend pins [get_pins $sink]
        }
        dict set branches $name $pins
        set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
        dict set means $name [expr {[mean_arrival $pins] + $offset}]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]

    set inserted 0
    foreach name $names {
        set pins   [dict get $branches $name]
        set offset [expr {[dict exists $offsets $name] ? [dict get $offsets $name] : 0.0}]
        # Read again: a branch that contains this one may have been raised
        set before [expr {[mean_arrival $pins] + $offset}]
        set mean   $before
        set count  0
        set step $threshold
        while {$target - $mean > max($threshold, $step / 2) && $count < 40} {
            add_delay $name 1 $delay_cell
            set previous $mean
            set mean [expr {[mean_arrival $pins] + $offset}]
            set step [expr {max($mean - $previous, 1.0)}]
            incr count
        }
        incr inserted $count
        puts [format "clock_branches: %-52s %4d sinks, %6.1f to %6.1f ps, %2d buffers" \
            $name [llength $pins] $before $mean $count]
    }
    puts [format "clock_branches: target %.1f ps, %d delay buffers" $target $inserted]
    return $target
}
