# ----------------------------------------------------------------------
# power_report.tcl
# Standard-cell power of one instance in two phases
# ----------------------------------------------------------------------

# Run by power_ratio.sh, which sets the POWER_* variables

set design $::env(POWER_DESIGN)
set name   $::env(POWER_NAME)
set scene  [sta::cmd_scene]

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    foreach lef $::env(POWER_LEFS) {
        read_lef $lef
    }
    read_verilog $design
    link_design $::env(POWER_TOP)
}

set ::sdc_mode func
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set placed 1
        break
    }
}

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set wires "extracted"
} elseif {$placed} {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    set wires "placement estimate"
} else {
    set wires "none"
}
puts "POWER_INFO $name wires $wires"

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

# Macros have no Liberty view in this session, nor have the tap cells.
# Any other cell without one would drop out of the sum unnoticed.
set cells {}
set macros 0
set physical 0
set gates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        if {[string match fakeram* $master] || $master eq "hre_port"} {
            incr macros
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr physical
            continue
        }
        puts "POWER_ERROR $name cell [get_full_name $inst] ($master) has no Liberty view"
        exit 1
    }
    lappend cells $inst
    if {[string match ICG* $master]} {
        lappend gates $inst
    }
}
if {[llength $cells] == 0} {
    puts "POWER_ERROR $name no standard cells"
    exit 1
}

# Clock tree cells drive a clock net and are not clock gates
set tree 0
foreach net [sta::find_all_clk_nets] {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && ![string match ICG* $master] &&
            ![string match fakeram* $master] && $master ne "hre_port"} {
            incr tree
        }
    }
}
puts "POWER_INFO $name cells [llength $cells] macros $macros physical $physical clock_gates [llength $gates] clock_tree_cells $tree"

# Before the tree is built, a clock gate or the clock port drives
# thousands of pins, and its slew of over a nanosecond would cap the
# activity that the timing tool accepts on the clock nets. Every clock
# pin then takes 15 ps, about the median at the flip-flop clock pins of
# the partition's first tree at this corner.
if {$tree == 0} {
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_pins $source
        }
    }
    foreach inst $cells {
        set master [get_property $inst ref_name]
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock] ||
                ([string match ICG* $master] && [get_property $pin direction] eq "output")} {
                lappend clock_pins $pin
            }
        }
    }
    set_assigned_transition 15 $clock_pins
    puts "POWER_INFO $name pre-tree clock transition 15 ps on [llength $clock_pins] pins"
}

# Signal pins of the standard cells
set signal_pins {}
set standard {}
foreach inst $cells {
    dict set standard [get_full_name $inst] 1
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] in {input output}} {
            lappend signal_pins $pin
        }
    }
}

# Gated clock pins: each gate output and the standard-cell pins that it
# reaches, through the buffers and inverters of a clock tree
proc gated_clock_pins {gate} {
    global standard
    set found {}
    set pending [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pending]} {
        set pending [lassign $pending driver]
        lappend found $driver
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            if {![dict exists $standard [get_full_name $inst]]} {
                continue
            }
            lappend found $pin
            if {[regexp {^(BUF|INV|CLKBUF)} [get_property $inst ref_name]]} {
                lappend pending [get_pins -of_objects $inst -filter "direction == output"]
            }
        }
    }
    return $found
}
set gated_pins {}
foreach inst $gates {
    lappend gated_pins {*}[gated_clock_pins $inst]
}

# A partition's input nets are driven by the top's cells, which see no
# partition pin load because the top is read without the abstract. Their
# switching power is counted with the partition.
set input_nets {}
if {$::env(POWER_INPUT_NETS)} {
    set library [lindex [get_libs *] 0]
    set voltage [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
    foreach port [all_inputs] {
        set net [get_nets -quiet [get_full_name $port]]
        if {$net eq ""} {
            puts "POWER_ERROR $name no net for input [get_full_name $port]"
            exit 1
        }
        lappend input_nets $port [sta::Net_capacitance $net $scene max]
    }
}

# ----------------------------------------------------------------------
# Phases
# ----------------------------------------------------------------------

foreach {phase vcd} $::env(POWER_PHASES) {
    read_vcd -scope $::env(POWER_SCOPE) $vcd

    # Share of standard-cell pins that took their activity from the VCD.
    # The timing tool reports a free-running clock pin as clock even when
    # the VCD names it, and gated clocks are checked below.
    set annotated 0
    foreach pin $signal_pins {
        if {[lindex [get_property $pin activity] 2] in {vcd clock}} {
            incr annotated
        }
    }
    set share [expr {100.0 * $annotated / [llength $signal_pins]}]

    # Gated clocks and every pin they reach must use the simulated activity
    foreach inst $gates {
        set gclk [get_pins -of_objects $inst -filter "direction == output"]
        puts [format "POWER_GATE %s %s %s %.4f" $name $phase [get_full_name $inst] \
                  [expr {[lindex [get_property $gclk activity] 0] * 1e-9 / 2.0}]]
    }
    set gated_vcd 0
    foreach pin $gated_pins {
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr gated_vcd
        }
    }

    # Standard-cell power
    set internal 0.0
    set switching 0.0
    set leakage 0.0
    foreach inst $cells {
        lassign [sta::instance_power $inst $scene] cell_internal cell_switching cell_leakage
        set internal  [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set leakage   [expr {$leakage + $cell_leakage}]
    }
    set inputs 0.0
    foreach {port capacitance} $input_nets {
        set density [lindex [get_property $port activity] 0]
        set inputs [expr {$inputs + 0.5 * $capacitance * $voltage * $voltage * $density}]
    }
    set total [expr {$internal + $switching + $leakage + $inputs}]
    puts [format "POWER_RESULT %s %s total_w %.6e internal_w %.6e switching_w %.6e leakage_w %.6e inputs_w %.6e annotated_pct %.2f gated_pins %d gated_vcd %d" \
              $name $phase $total $internal $switching $leakage $inputs $share [llength $gated_pins] $gated_vcd]
}
