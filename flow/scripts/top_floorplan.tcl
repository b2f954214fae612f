# ----------------------------------------------------------------------
# top_floorplan.tcl
# Partition placement and die pins of kenton_hre
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

set geometry [top_geometry]
set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

lassign [dict get $geometry die] -> -> die_width die_height
lassign [dict get $geometry partition] partition_width partition_height

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hre_port"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != [dict size [dict get $geometry slots]]} {
    error "top_floorplan: [llength $partitions] hre_port instances, expected [dict size [dict get $geometry slots]]"
}

foreach inst $partitions {
    set name [$inst getName]
    if {![dict exists $geometry slots $name]} {
        error "top_floorplan: no slot for partition instance $name"
    }
    lassign [dict get $geometry slots $name] x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation

    set box [$inst getBBox]
    set placed_x [expr {[$box xMin] / double($dbu)}]
    set placed_y [expr {[$box yMin] / double($dbu)}]
    if {abs($placed_x - $x) > 1e-3 || abs($placed_y - $y) > 1e-3} {
        error "top_floorplan: $name landed at ($placed_x, $placed_y), not ($x, $y)"
    }
    puts [format "%-8s %-2s at %9.3f %9.3f" $name $orientation $placed_x $placed_y]
}

# ----------------------------------------------------------------------
# Receive and core-side pins
# ----------------------------------------------------------------------

# Each die pin goes straight above or below the partition pin on its net,
# so every bus runs down its own column. The south row is mirrored, which
# reverses the bit order of the odd ports on both edges.
set m5_offset  0.012
set m5_pitch   0.048
set pin_length 0.2
set edge_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(rx|core)[0-7]_} $name -> interface]} {
        continue
    }

    set partition_pin ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "hre_port"} {
            set partition_pin $iterm
        }
    }
    # Bit 10 of a route field is tied in the top: its pin keeps the place
    # of the partition pin that would carry it
    if {$partition_pin eq "" && [regexp {^core([0-7])_route\[10\]$} $name -> port]} {
        set south u_port[expr {$port | 1}]
        set pin [expr {$port % 2 ? "core_route\[10\]" : "ft_out\[524\]"}]
        set partition_pin [[$block findInst $south] findITerm $pin]
    }
    if {$partition_pin eq ""} {
        error "top_floorplan: port $name reaches no partition pin"
    }

    set box [$partition_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set track [expr {($x - $m5_offset) / $m5_pitch}]
    if {abs($track - round($track)) > 1e-3} {
        error "top_floorplan: [[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName] is off the M5 tracks at x = $x"
    }

    set y [expr {$interface eq "rx" ? $die_height - $pin_length / 2 : $pin_length / 2}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr edge_pins
}
puts "Placed $edge_pins receive and core-side pins"

# ----------------------------------------------------------------------
# East pins
# ----------------------------------------------------------------------

# Spreads the named pins evenly from the top to the bottom of a band of
# the east edge, on M4 tracks.
proc top_place_east {names top bottom die_width pin_length} {
    set m4_offset 0.012
    set m4_pitch  0.048
    set x    [expr {$die_width - $pin_length / 2}]
    set step [expr {($top - $bottom) / ([llength $names] + 1)}]
    set y    [expr {$top - $step}]
    foreach name $names {
        set track_y [expr {$m4_offset + round(($y - $m4_offset) / $m4_pitch) * $m4_pitch}]
        place_pin -pin_name $name -layer M4 -location [list $x $track_y] -pin_size [list $pin_length 0.024]
        set y [expr {$y - $step}]
    }
}

# Bits of a bus, most significant first
proc top_bus_pins {block base} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            return [list $name]
        }
        if {[regexp [format {^%s\[([0-9]+)\]$} $base] $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    return [lmap pair [lsort -integer -decreasing -index 0 $bits] {lindex $pair 1}]
}

set south_y     [dict get $geometry south_y]
set north_y     [dict get $geometry north_y]
set south_top   [expr {$south_y + $partition_height}]
set north_top   [expr {$north_y + $partition_height}]
set core_top    [expr {$die_height - $::env(CORE_MARGIN_UM)}]

# Partition scan chains sit beside the row that they serve: the north row's
# in the north strip, the south row's in the row channel.
set north_scan {}
set south_scan {}
for {set port 0} {$port < 8} {incr port} {
    set names {}
    for {set chain [expr {4 * $port + 3}]} {$chain >= 4 * $port} {incr chain -1} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$port % 2 == 0} {
        lappend north_scan {*}$names
    } else {
        lappend south_scan {*}$names
    }
}
top_place_east $north_scan $core_top $north_top $die_width $pin_length

# Core clock, reset and scan enable in the row channel, central to both rows
top_place_east [list clk rst_n scan_en {*}$south_scan] $north_y $south_top $die_width $pin_length

# AXI4-Lite beside the north row
set axi {}
foreach base {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
              araddr arvalid arready rdata rresp rvalid rready} {
    lappend axi {*}[top_bus_pins $block s_axi_$base]
}
top_place_east [list axi_clk axi_rst_n {*}$axi] $north_top $north_y $die_width $pin_length

# Top-level chains beside the south row
set top_scan {}
foreach chain {32 33 34} {
    lappend top_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
top_place_east $top_scan $south_top $south_y $die_width $pin_length

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "top_floorplan: pins without a place: [lrange $unplaced 0 20]"
}
