# ----------------------------------------------------------------------
# port_pins.tcl
# Partition edge pins as mirror pairs on M5
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# M5 tracks lie at 0.012 + 0.048 k
set track_pitch  0.048
set pin_size     {0.024 0.192}

# Pin centres lie half a pin inside the north and south die edges
set south_y [expr {[lindex $pin_size 1] / 2}]
set north_y [expr {$width - $south_y}]

proc on_track {x} {
    return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

# ----------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------

# Bus bit i is the core-side bit i: data 0..511, valid 512, start 513,
# route 514..557. The receive bus uses bits 0..513 of the same order.
set receive  [dict create]
set core     [dict create]
set ft_in    [dict create]
set ft_out   [dict create]
set control  {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^rx_data\[([0-9]+)\]$} $name -> bit]} {
        dict set receive $bit $name
    } elseif {$name eq "rx_valid"} {
        dict set receive 512 $name
    } elseif {$name eq "rx_start"} {
        dict set receive 513 $name
    } elseif {[regexp {^core_data\[([0-9]+)\]$} $name -> bit]} {
        dict set core $bit $name
    } elseif {$name eq "core_valid"} {
        dict set core 512 $name
    } elseif {$name eq "core_start"} {
        dict set core 513 $name
    } elseif {[regexp {^core_route\[([0-9]+)\]$} $name -> bit]} {
        dict set core [expr {514 + $bit}] $name
    } elseif {[regexp {^ft_in\[([0-9]+)\]$} $name -> bit]} {
        dict set ft_in $bit $name
    } elseif {[regexp {^ft_out\[([0-9]+)\]$} $name -> bit]} {
        dict set ft_out $bit $name
    } else {
        lappend control $name
    }
}
set bus_bits [dict size $core]
if {$bus_bits != 558 || [dict size $ft_in] != 558 || [dict size $ft_out] != 558 || [dict size $receive] != 514} {
    error "port_pins: expected 514 receive, 558 core, ft_in and ft_out pins"
}

# ----------------------------------------------------------------------
# Bus pitch
# ----------------------------------------------------------------------

# Control pins take the centre of the north edge at two tracks each. The
# west bus fills the rest of the west half, from the core's left edge to
# a clearance of 2 um before the control group.
set control_pitch [expr {2 * $track_pitch}]
set control_half  [expr {[llength $control] * $control_pitch / 2}]
set available     [expr {$width / 2 - $control_half - 2.0 - $core_left}]
set bus_pitch     [expr {$track_pitch * floor($available / ($bus_bits - 1) / $track_pitch)}]
if {$bus_pitch < $track_pitch} {
    error "port_pins: $bus_bits bus pins do not fit [format %.1f $available] um of the west half"
}
set bus_start [on_track [expr {$core_left + ($available - ($bus_bits - 1) * $bus_pitch) / 2}]]

proc bus_x {bit} {
    upvar bus_start bus_start bus_pitch bus_pitch
    return [expr {$bus_start + $bit * $bus_pitch}]
}

# ----------------------------------------------------------------------
# Mirror pairs
# ----------------------------------------------------------------------

# ft_in[i] faces core bit i and ft_out[i] faces receive bit i across the
# vertical centre line: x(ft_in[i]) = W - x(core bit i) and
# x(ft_out[i]) = W - x(rx bit i). ft_out bits 514..557 continue the same
# rule, because receive and core-side bits share one position per index.
foreach {bit name} $receive {
    place_pin -pin_name $name -layer M5 -location [list [bus_x $bit] $north_y] -pin_size $pin_size
}
foreach {bit name} $core {
    place_pin -pin_name $name -layer M5 -location [list [bus_x $bit] $south_y] -pin_size $pin_size
}
foreach {bit name} $ft_in {
    place_pin -pin_name $name -layer M5 -location [list [expr {$width - [bus_x $bit]}] $north_y] -pin_size $pin_size
}
foreach {bit name} $ft_out {
    place_pin -pin_name $name -layer M5 -location [list [expr {$width - [bus_x $bit]}] $south_y] -pin_size $pin_size
}

# ----------------------------------------------------------------------
# Control pins
# ----------------------------------------------------------------------

# The clock pin takes the centre track, with the other control pins in
# name order on either side.
set control [lsort -dictionary [lsearch -all -inline -not -exact $control clk]]
set middle  [expr {[llength $control] / 2}]
set control [linsert $control $middle clk]
set control_start [on_track [expr {$width / 2 - $middle * $control_pitch}]]
set index 0
foreach name $control {
    place_pin -pin_name $name -layer M5 -location [list [expr {$control_start + $index * $control_pitch}] $north_y] \
        -pin_size $pin_size
    incr index
}

puts [format "port_pins: %d bus bits at %.3f um from x = %.3f um, %d control pins" \
    $bus_bits $bus_pitch $bus_start [llength $control]]
