# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed partition against its floorplan and scan targets
# ----------------------------------------------------------------------

# Run as: CHECK_DB=placed.odb CHECK_CONFIG=config.mk openroad -exit -no_init check_floorplan.tcl

# Tolerances
set utilization_tolerance 0.03
set track_offset          0.012
set track_pitch           0.048
set min_channel           8.0
set max_group_gap         25.0
set flush_distance        0.048

set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}
proc micron {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel
foreach name {TARGET_UTILIZATION MAX_ROUTING_LAYER SCAN_CHAINS SRAM_CHANNEL_UM MACRO_PLACE_HALO} {
    if {![dict exists $settings $name]} {
        fail "settings: $name is missing from $::env(CHECK_CONFIG)"
        dict set settings $name 0
    }
}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M6"} {
    fail "settings: MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], not M6"
}
if {[dict get $settings SRAM_CHANNEL_UM] < $min_channel} {
    fail "settings: SRAM_CHANNEL_UM is under $min_channel um"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set width [micron [$die dx]]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Standard cells other than fill and decap, plus macros, over the core
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    set area [expr {$area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {$area / ([micron [$core dx]] * [micron [$core dy]])}]
set target [dict get $settings TARGET_UTILIZATION]
puts [format "utilization %.1f %% (target %.0f %% +- %.0f)" [expr {100 * $utilization}] [expr {100 * $target}] \
    [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $target) > $utilization_tolerance} {
    fail [format "utilization %.1f %% is outside %.0f +- %.0f %%" [expr {100 * $utilization}] \
        [expr {100 * $target}] [expr {100 * $utilization_tolerance}]]
}
if {[$die dx] != [$die dy] || abs([$core dx] - [$core dy]) > [[[lindex [$block getRows] 0] getSite] getHeight]} {
    fail "outline: die or core is not square"
}
if {abs(fmod($width, $track_pitch) - $track_pitch / 2) > 1e-6} {
    fail [format "outline: W = %.3f um, W mod 0.048 is not 0.024" $width]
}

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

set halo_x [lindex [dict get $settings MACRO_PLACE_HALO] 0]
set halo_y [lindex [dict get $settings MACRO_PLACE_HALO] 1]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {[$macro getOrient] ne "R0"} {
        fail "SRAM $name is [$macro getOrient]: its pins must face west (R0)"
    }
    if {[micron [$box xMin]] < $width / 2} {
        fail "SRAM $name lies west of the centre line"
    }
    if {[$box xMin] % round($track_pitch * [$block getDbUnitsPerMicron]) ||
        [$box yMin] % round($track_pitch * [$block getDbUnitsPerMicron])} {
        fail "SRAM $name origin is off the 0.048 um grid"
    }
    if {[micron [expr {[$core yMax] - [$box yMax]}]] > $flush_distance &&
        [micron [expr {[$box yMin] - [$core yMin]}]] > $flush_distance} {
        fail "SRAM $name meets neither the north nor the south core edge"
    }

    # Keep-out: no cell within the halo
    set keep_left   [expr {[$box xMin] - round($halo_x * [$block getDbUnitsPerMicron])}]
    set keep_right  [expr {[$box xMax] + round($halo_x * [$block getDbUnitsPerMicron])}]
    set keep_bottom [expr {[$box yMin] - round($halo_y * [$block getDbUnitsPerMicron])}]
    set keep_top    [expr {[$box yMax] + round($halo_y * [$block getDbUnitsPerMicron])}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $keep_right && [$cell_box xMax] > $keep_left &&
            [$cell_box yMin] < $keep_top && [$cell_box yMax] > $keep_bottom} {
            fail "keep-out: [$cell getName] lies within the halo of $name"
            break
        }
    }

    # Pin channel: the next macro to the west is at least min_channel away,
    # and rows stand in between
    set gap [expr {[micron [$box xMin]] - [micron [$core xMin]]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$other_box xMax] <= [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            set gap [expr {min($gap, [micron [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
    }
    if {$gap < $min_channel} {
        fail [format "SRAM %s has a pin channel of %.2f um" $name $gap]
    }
    set channel_rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] && [$row_box xMax] >= [$box xMin] - round(($halo_x + 1.0) * [$block getDbUnitsPerMicron]) &&
            [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
            incr channel_rows
        }
    }
    if {!$channel_rows} {
        fail "SRAM $name has no rows in its pin channel"
    }
}

# A routing SRAM lies within max_group_gap of a translation SRAM
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set box [$macro getBBox]
    set nearest 1e9
    foreach other $macros {
        if {[[$other getMaster] getName] ne "fakeram7_256x32"} {
            continue
        }
        set other_box [$other getBBox]
        set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
        set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
        set nearest [expr {min($nearest, [micron [expr {max($dx, $dy)}]])}]
    }
    if {$nearest > $max_group_gap} {
        fail [format "SRAM %s is %.1f um from the nearest translation SRAM" [$macro getName] $nearest]
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Side, layer and track of every signal pin, then the mirror pairs
set position [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "pin $name has [llength $pins] shapes"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
            fail "supply pin $name is on $layer, not M6"
        }
        continue
    }
    set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
    dict set position $name $x
    if {$layer ne "M5"} {
        fail "pin $name is on $layer, not M5"
    }
    foreach mirror [list $x [expr {$width - $x}]] {
        set residue [expr {fmod($mirror - $track_offset + 1e-6, $track_pitch)}]
        if {$residue > 2e-6} {
            fail [format "pin %s at x = %.3f is off the M5 tracks in R0 or MY" $name $x]
            break
        }
    }
    switch -regexp -- $name {
        {^rx_}     { set want {north west} }
        {^ft_in}   { set want {north east} }
        {^core_}   { set want {south west} }
        {^ft_out}  { set want {south east} }
        default    { set want {north centre} }
    }
    set half [expr {$x < $width / 2 ? "west" : "east"}]
    if {[lindex $want 0] ne $side || ([lindex $want 1] ne "centre" && [lindex $want 1] ne $half)} {
        fail "pin $name is on the $side edge, $half half; expected $want"
    }
}

proc bus_name {prefix bit} {
    if {$bit < 512} {
        return "${prefix}_data\[$bit\]"
    }
    if {$bit == 512} {
        return ${prefix}_valid
    }
    if {$bit == 513} {
        return ${prefix}_start
    }
    return "${prefix}_route\[[expr {$bit - 514}]\]"
}
for {set bit 0} {$bit < 558} {incr bit} {
    foreach {pair reference} [list ft_in [bus_name core $bit] ft_out [expr {$bit < 514 ? [bus_name rx $bit] : ""}]] {
        if {$reference eq "" || ![dict exists $position $reference] || ![dict exists $position "$pair\[$bit\]"]} {
            continue
        }
        set expected [expr {$width - [dict get $position $reference]}]
        if {abs([dict get $position "$pair\[$bit\]"] - $expected) > 1e-6} {
            fail [format "mirror: %s\[%d\] at %.3f, expected W - x(%s) = %.3f" $pair $bit \
                [dict get $position "$pair\[$bit\]"] $reference $expected]
        }
    }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each chain is traced from scan_in through SI and QN, past any buffers,
# to scan_out. Every flip-flop must be a scan flip-flop on exactly one
# chain, and the chains may differ in length by one.
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc through_buffers {net} {
    set found {}
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[through_buffers [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

set flops 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        if {![string match SDF* $master]} {
            fail "flip-flop [$cell getName] ($master) is not a scan flip-flop"
        }
    }
}
set chains [dict get $settings SCAN_CHAINS]
set lengths {}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        fail "scan: no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {!$ended && $length <= $flops} {
        set next {}
        foreach sink [through_buffers $net] {
            if {[string match *dbBTerm* $sink]} {
                if {[$sink getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$sink getMTerm] getName] eq "SI"} {
                lappend next [$sink getInst]
            }
        }
        if {$ended} {
            break
        }
        if {[llength $next] != 1} {
            fail "scan: chain $chain branches or stops after $length flip-flops"
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend lengths $length
    incr stitched $length
}
puts "scan chains: [llength $lengths] of lengths [join $lengths {, }] over $flops flip-flops"
if {[llength $lengths] != $chains || $stitched != $flops} {
    fail "scan: $stitched of $flops flip-flops lie on the $chains chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "scan: chain lengths [join $lengths {, }] differ by more than one"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# The flow stores its routing layers in the database; supply pins were
# checked on M6 and signal pins on M5 above.
set top_level [[[$block getTech] findLayer M6] getRoutingLevel]
set max_level [$block getMaxRoutingLayer]
if {$max_level < 1 || $max_level > $top_level} {
    fail "routing: the database allows signal routing up to level $max_level, above M6 ($top_level)"
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
if {$failures} {
    exit 1
}
