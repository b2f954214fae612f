# ----------------------------------------------------------------------
# port_macros.tcl
# SRAM groups in the partition's east half
# ----------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set width       [expr {double([[$block getDieArea] dx]) / $dbu}]

# Macro origins stay on the 0.048 um grid, which puts the SRAMs' M4 pins on
# M4 tracks and their left edges under M5 tracks.
proc grid_down {value} {
    return [expr {0.048 * floor($value / 0.048 + 1e-9)}]
}
proc grid_up {value} {
    return [expr {0.048 * ceil($value / 0.048 - 1e-9)}]
}
proc micron {dbu_value} {
    upvar dbu dbu
    return [expr {double($dbu_value) / $dbu}]
}

# ----------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------

# A lane is its translation SRAM and the routing SRAMs whose address the
# translation data drives. The routing SRAM's address cone is traced back
# to its startpoints, and the translation SRAM among them names the lane.
set lanes [dict create]
foreach route [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
    set address_pins {}
    foreach pin [get_pins -of_objects $route] {
        if {[string match addr_in* [get_property $pin lib_pin_name]]} {
            lappend address_pins $pin
        }
    }
    set sources [get_fanin -to $address_pins -flat -only_cells -startpoints_only]
    set translation {}
    foreach cell $sources {
        if {[get_property $cell ref_name] eq "fakeram7_256x32"} {
            lappend translation [[sta::sta_to_db_inst $cell] getName]
        }
    }
    if {[llength $translation] != 1} {
        error "port_macros: [get_full_name $route] has [llength $translation] translation SRAMs in its address cone"
    }
    dict lappend lanes [lindex $translation 0] [[sta::sta_to_db_inst $route] getName]
}
set lane_names [lsort -dictionary [dict keys $lanes]]
if {[llength $lane_names] ni {1 2}} {
    error "port_macros: found [llength $lane_names] lanes"
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Each lane's group sits against the east core edge, lane 0 at the north
# edge and lane 1 at the south edge, with the feedthrough register between
# them. Pins face west, so from east to west a group holds a routing SRAM,
# the translation SRAM and the other routing SRAM, each with a pin channel
# in front of it. The translation SRAM in the middle keeps both routing
# SRAMs one channel from its read data.
set channel $::env(SRAM_CHANNEL_UM)
set report {}
foreach translation $lane_names side {north south} {
    if {$translation eq ""} {
        continue
    }
    lassign [lsort -dictionary [dict get $lanes $translation]] route_west route_east
    set x [expr {$core_right + $channel}]
    foreach name [list $route_east $translation $route_west] {
        set inst   [$block findInst $name]
        set master [$inst getMaster]
        set macro_width  [micron [$master getWidth]]
        set macro_height [micron [$master getHeight]]
        set x [grid_down [expr {$x - $channel - $macro_width}]]
        if {$side eq "north"} {
            set y [grid_down [expr {$core_top - $macro_height}]]
        } else {
            set y [grid_up $core_bottom]
        }
        if {$x < $width / 2} {
            error "port_macros: $name at x = $x um leaves the east half"
        }
        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend report [format "%-6s %-48s %-16s %9.3f %9.3f" $side $name [$master getName] $x $y]
    }
}

set channel_file [open $::env(REPORTS_DIR)/2_macros.txt w]
puts $channel_file [join $report \n]
close $channel_file
puts [join $report \n]
