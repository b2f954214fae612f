# ----------------------------------------------------------------------
# top_fence.tcl
# Top-level logic held in the east column
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] top_geometry.tcl]

set geometry [top_geometry]
set block    [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hre_port"} {
        lappend partitions $inst
    }
}

# The top's own logic is held in the east column during placement, so that
# the strips and the row channel keep their tracks for the port buffers and
# the control wiring. Some logic stays out of it to sit beside the
# partitions: the gates that a partition output or a table station reaches
# before any register (the rows' read-data OR bus among them), and each
# port's idle detector, table station and event registers, which go into a
# region at the partition's control pins below. The tie cells stay free
# too, and a band along the east edge stays outside the fence for the east
# pins' buffers.
set free_cells [dict create]

proc top_net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Gates reached from the given nets before any register or partition, and
# the registers where that stops
proc top_forward_cone {nets free_name} {
    upvar 1 $free_name free
    set registers [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach sink [top_net_loads $net] {
            set inst   [$sink getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [dict exists $free [$inst getName]]} {
                continue
            }
            if {[$master isSequential]} {
                dict set registers [$inst getName] $inst
                continue
            }
            dict set free [$inst getName] 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }
    return $registers
}

# Gates that feed a register's data inputs, back to registers and ports
proc top_backward_cone {register free_name} {
    upvar 1 $free_name free
    set pending [list $register]
    while {[llength $pending]} {
        set inst    [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set source [$driver getInst]
                set master [$source getMaster]
                if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]
                    || [dict exists $free [$source getName]]} {
                    continue
                }
                dict set free [$source getName] 1
                lappend pending $source
            }
        }
    }
}

set partition_outputs {}
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend partition_outputs [$iterm getNet]
        }
    }
}
top_forward_cone $partition_outputs free_cells

# Each port's registers that must sit at its partition's pins: the idle
# detector, the table station and the counters' event registers. The
# detector is found from the receive pins and the feedthrough outputs that
# it watches, the others by name.
set receive_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^rx[0-7]_} [$bterm getName]]} {
        lappend receive_nets [$bterm getNet]
    }
}
set port_registers [top_forward_cone $receive_nets free_cells]
set station_outputs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    if {[regexp {^g_port\\?\[[0-9]\\?\]\.u_idle\.} $name]
        || [regexp {^g_port\\?\[[0-9]\\?\]\.u_counters\.status_event} $name]} {
        dict set port_registers $name $inst
    } elseif {[regexp {^g_station\\?\[[0-9]\\?\]\.u_station\.} $name]} {
        dict set port_registers $name $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend station_outputs [$iterm getNet]
            }
        }
    } elseif {[regexp {^g_port\\?\[[0-9]\\?\]\.u_counters\.flit_event} $name]} {
        # Fed from the core-side pins at the partition's other edge
        dict set free_cells $name 1
    }
}
# The rows' read-data OR bus after the stations stays free as well
top_forward_cone $station_outputs free_cells

set idle_cells [dict create]
dict for {name register} $port_registers {
    dict set free_cells $name 1
    top_backward_cone $register free_cells
    if {[regexp {^g_(port|station)\\?\[([0-9])\\?\]\.u_(idle|station|counters)\.} $name match kind port]} {
        set cone [dict create $name 1]
        top_backward_cone $register cone
        dict for {cell flag} $cone {
            dict set idle_cells $cell $port
        }
    }
}

# The fence's sides lie on the site grid, so that no legal cell straddles it
set halo $::env(MACRO_ROWS_HALO_X)
set band $::env(TOP_EAST_PIN_BAND_UM)
lassign [dict get $geometry core] core_left core_bottom core_right core_top
set fence_left  [expr {$core_left + [top_snap_up [expr {[dict get $geometry east_edge] + $halo - $core_left}] $::top_site_width]}]
set fence_right [expr {$core_left + [top_snap_down [expr {$core_right - $band - $core_left}] $::top_site_width]}]
set column_box [list \
    [expr {round($fence_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($fence_right * $dbu)}] [expr {round($core_top * $dbu)}]]
set region [odb::dbRegion_create $block east_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$column_box
set group [odb::dbGroup_create $region east_column]

set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_TIEHIGH CORE_TIELOW}
        || [dict exists $free_cells [$inst getName]]} {
        continue
    }
    $group addInst $inst
    incr held
}
puts "Held $held top-level cells in the east column, [dict size $free_cells] beside the partitions"

# Port regions
# Each port's idle detector, table station and event registers sit beside
# the partition's control pins, which its pipe_clk_en, table and event pins
# share: the north row's in the north strip, the south row's in the row
# channel. pipe_clk_en feeds the partition's root clock gate, which captures
# it at the partition's clock pin, before the partition's own tree. Left
# free, the detectors followed their idle-limit bus to the east column
# (R12), 500 um from the gates; all eight in the north strip overfilled it
# (R13).
set north_edge 0
set south_top  0
set north_bottom [expr {round($core_top * $dbu)}]
foreach inst $partitions {
    set box [$inst getBBox]
    set north_edge [expr {max($north_edge, [$box yMax])}]
}
foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMax] == $north_edge} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    } else {
        set south_top [expr {max($south_top, [$box yMax])}]
    }
}
set half_width [expr {$::env(TOP_IDLE_REGION_UM) / 2.0}]
set grouped 0
for {set port 0} {$port < 8} {incr port} {
    set partition [$block findInst u_port$port]
    set pin_box [[$partition findITerm pipe_clk_en] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[[$partition getBBox] yMax] == $north_edge} {
        set bottom [expr {$north_edge + round($halo * $dbu)}]
        set top    [expr {round($core_top * $dbu)}]
    } else {
        set bottom [expr {$south_top + round($halo * $dbu)}]
        set top    [expr {$north_bottom - round($halo * $dbu)}]
    }
    set left  [expr {$core_left + [top_snap_down [expr {$pin_x - $half_width - $core_left}] $::top_site_width]}]
    set right [expr {$core_left + [top_snap_up [expr {$pin_x + $half_width - $core_left}] $::top_site_width]}]
    set region [odb::dbRegion_create $block idle_$port]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] $bottom [expr {round($right * $dbu)}] $top
    set group [odb::dbGroup_create $region idle_$port]
    dict for {name cell_port} $idle_cells {
        if {$cell_port == $port} {
            $group addInst [$block findInst $name]
            incr grouped
        }
    }
}
puts "Held $grouped idle-detector, table-station and event-register cells beside their partitions' control pins"
