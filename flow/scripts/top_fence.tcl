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
# the control wiring. Two kinds of logic stay free to sit beside their
# partitions: the gates that a partition output reaches before any register
# (the rows' read-data OR bus and the event decode), and each port's idle
# detector, whose registers watch a receive valid pin and would otherwise
# put the whole die width between that pin and them. The tie cells stay
# free too, and a band along the east edge stays outside the fence for the
# east pins' buffers.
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

set receive_pins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^rx[0-7]_} [$bterm getName]]} {
        lappend receive_pins [$bterm getNet]
    }
}
set idle_registers [top_forward_cone $receive_pins free_cells]
dict for {name register} $idle_registers {
    dict set free_cells $name 1
    top_backward_cone $register free_cells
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
