# ----------------------------------------------------------------------
# flat_interfaces.tcl
# Slack by partition interface group and delay by bus, in flat timing
# ----------------------------------------------------------------------

# Sourced by flat_timing.tcl with FLAT_INTERFACES=1, once the nine netlists,
# their parasitics and the constraints are loaded. For each of the
# partition's interface groups (the budget groups of its SDC) it gives the
# worst slack of the paths through those pins in all eight instances; for
# each bus of the specification's bus plan it gives the worst path's slack
# and the delay of its top-level segment, from the pin that leaves the
# sending partition or die pin to the pin that enters the receiving one.
# A group or bus with no path fails the run.

set interfaces(failed) {}

proc interface_pins {patterns} {
    set pins {}
    foreach instance $::flat(instances) {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc instance_pins {instances patterns} {
    set pins {}
    foreach instance $instances {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $instance/$pattern] {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc die_ports {patterns} {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend ports $port
        }
    }
    return $ports
}

# Points of the worst path's data part: {pin time} pairs, from the report.
# Cell input pins are listed too, so that the segment ends at the first pin
# inside the receiving partition, before its first cell, and not at that
# cell's output (a hold delay cell there once added 230 ps to a segment).
proc path_points {arguments} {
    set text ""
    with_output_to_variable text [list report_checks {*}$arguments -format full -fields {input_pins} -digits 1]
    set points {}
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)(\s+\((in|out)\))?} $line -> delay time pin - direction]} {
            lappend points [list $pin $time $direction]
        }
    }
    return $points
}

# Delay from the last point of the sender (its last cell's output) to the
# first point of the receiver after it (its first cell's input); a die port
# is named by the empty prefix
proc segment_delay {points send receive} {
    set sent ""
    set index 0
    foreach point $points {
        lassign $point pin time direction
        if {($send eq "" && $direction eq "in") || ($send ne "" && [string match $send $pin])} {
            set sent $index
        }
        incr index
    }
    if {$sent eq ""} {
        return ""
    }
    foreach point [lrange $points [expr {$sent + 1}] end] {
        lassign $point pin time direction
        if {($receive eq "" && $direction eq "out") || ($receive ne "" && [string match $receive $pin])} {
            return [format "%.1f" [expr {$time - [lindex $points $sent 1]}]]
        }
    }
    return ""
}

proc worst_through {delay arguments} {
    set ends [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 \
                  -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
}

# ----------------------------------------------------------------------
# Partition interface groups
# ----------------------------------------------------------------------

set interface_groups {
    receive          {rx_*}
    feedthrough_in   {ft_in*}
    control_in       {rst_n pipe_clk_en tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* tbl_wstrb* tbl_limit*}
    scan_in          {scan_en scan_in*}
    core_out         {core_*}
    feedthrough_out  {ft_out*}
    control_out      {tbl_ack tbl_err tbl_rdata* evt_status*}
    scan_out         {scan_out*}
}

# FLAT_INTERFACE_GROUPS replaces the list, for the failing case
if {[info exists ::env(FLAT_INTERFACE_GROUPS)] && $::env(FLAT_INTERFACE_GROUPS) ne ""} {
    set interface_groups $::env(FLAT_INTERFACE_GROUPS)
}

set check [dict get {max setup min hold} $interfaces(delay)]
puts "\n=== Interface groups, $check, mode $flat(mode), corner $flat(corner) ==="
puts [format "  %-16s %7s %10s  %s" group pins "slack ps" "startpoint, endpoint"]
foreach {group patterns} $interface_groups {
    set pins [interface_pins $patterns]
    if {![llength $pins]} {
        lappend interfaces(failed) "group $group has no pins"
        continue
    }
    set worst [worst_through $interfaces(delay) [list -through $pins]]
    if {![llength $worst]} {
        if {$group eq "scan_in" || $group eq "scan_out"} {
            puts [format "INTERFACE %-16s %7d %10s  %s" $group [llength $pins] "-" "no constrained path in this mode"]
            continue
        }
        lappend interfaces(failed) "group $group has no constrained path"
        continue
    }
    lassign $worst slack start end
    puts [format "INTERFACE %-16s %7d %10.1f  %s, %s" $group [llength $pins] $slack $start $end]
}

# ----------------------------------------------------------------------
# Buses of the bus plan
# ----------------------------------------------------------------------

# Bus name, then for each column c: sender prefix, receiver prefix and the
# path's from, through and to objects. A north partition's ft_out and core
# pins feed only the south partition beside it, so those buses are named
# by the sender's pins alone: two -through lists on the hierarchical pins
# at both ends of one wire find no path.
proc bus_columns {name} {
    set columns {}
    for {set c 0} {$c < 4} {incr c} {
        set n [expr {2 * $c}]
        set s [expr {2 * $c + 1}]
        switch $name {
            rx_north_to_processing {
                lappend columns "" "u_port$n/*" \
                    [list -from [die_ports [list rx${n}_*]] -through [instance_pins u_port$n {rx_*}]]
            }
            rx_north_to_station {
                lappend columns "" "u_port$n/*" \
                    [list -from [die_ports [list rx${s}_*]] -through [instance_pins u_port$n {ft_in*}]]
            }
            rx_station_to_processing {
                lappend columns "u_port$n/*" "u_port$s/*" \
                    [list -through [instance_pins u_port$n {ft_out*}]]
            }
            core_processing_to_station {
                lappend columns "u_port$n/*" "u_port$s/*" \
                    [list -through [instance_pins u_port$n {core_*}]]
            }
            core_station_to_south {
                lappend columns "u_port$s/*" "" \
                    [list -through [instance_pins u_port$s {ft_out*}] -to [die_ports [list core${n}_*]]]
            }
            core_processing_to_south {
                lappend columns "u_port$s/*" "" \
                    [list -through [instance_pins u_port$s {core_*}] -to [die_ports [list core${s}_*]]]
            }
            table_access {
                lappend columns "g_*" "u_port*/*" \
                    [list -through [instance_pins [list u_port$n u_port$s] {tbl_req tbl_write tbl_sel* tbl_addr* tbl_wdata* tbl_wstrb* tbl_limit*}]]
            }
            table_read_data {
                lappend columns "u_port*/*" "g_*" \
                    [list -through [instance_pins [list u_port$n u_port$s] {tbl_ack tbl_err tbl_rdata*}]]
            }
            events {
                lappend columns "u_port*/*" "g_*" \
                    [list -through [instance_pins [list u_port$n u_port$s] {evt_status*}]]
            }
        }
    }
    return $columns
}

set buses {rx_north_to_processing rx_north_to_station rx_station_to_processing
           core_processing_to_station core_station_to_south core_processing_to_south
           table_access table_read_data events}

puts "\n=== Buses, $check, mode $flat(mode), corner $flat(corner) ==="
puts [format "  %-27s %6s %10s %12s  %s" bus column "slack ps" "segment ps" "startpoint, endpoint"]
foreach bus $buses {
    set column 0
    foreach {send receive arguments} [bus_columns $bus] {
        set worst [worst_through $interfaces(delay) $arguments]
        if {![llength $worst]} {
            lappend interfaces(failed) "bus $bus column $column has no constrained path"
            incr column
            continue
        }
        lassign $worst slack start end
        set points [path_points [concat [list -path_delay $interfaces(delay)] $arguments]]
        set segment [segment_delay $points $send $receive]
        if {$segment eq ""} {
            lappend interfaces(failed) "bus $bus column $column: no segment between $send and $receive in the worst path"
            set segment "-"
        }
        puts [format "BUS %-27s %6d %10.1f %12s  %s, %s" $bus $column $slack $segment $start $end]
        incr column
    }
}

if {[llength $interfaces(failed)]} {
    foreach problem $interfaces(failed) {
        puts "INTERFACES FAIL: $problem"
    }
} else {
    puts "INTERFACES DONE $flat(mode) $flat(corner)"
}
