# ----------------------------------------------------------------------
# top_clock_root.tcl
# Top clock branches before the tree
# ----------------------------------------------------------------------

# Each clock pin feeds one cell for each branch, placed at the pin: a
# buffer for the partitions' clock pins, a buffer for the top's own
# registers, and the top's clock gate. The tree builder grows one tree
# below the registers' branch and the gate. The partitions' branch is built
# here, as a tree of equal halves along the row channel (see below), and
# the branches are balanced after the tree.

source [file join [file dirname [info script]] clock_branches.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set gate_master   [$db findMaster ICGx4_ASAP7_75t_R]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

set branch_nets {}
set cluster_cells {}
foreach port {clk axi_clk} {
    set clock_net [[$block findBTerm $port] getNet]
    set loads [clock_loads $clock_net]
    set cluster {}

    set register_buffer [new_branch ${port}_registers $clock_net $buffer_master]
    set register_net    [[$register_buffer findITerm Y] getNet]
    lappend cluster $register_buffer
    lappend branch_nets $register_net

    set partition_net ""
    set counts [dict create registers 0 partitions 0 gates 0]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            # The gate's branch is delayed ahead of the gate, so that its
            # enable is captured late, as the registers that launch it are
            $inst swapMaster $gate_master
            set gate_buffer [new_branch ${port}_gate_[dict get $counts gates] $clock_net $buffer_master]
            move_load $iterm [[$gate_buffer findITerm Y] getNet]
            lappend cluster $gate_buffer $inst
            lappend branch_nets [[$inst findITerm GCLK] getNet]
            dict incr counts gates
        } elseif {[[$inst getMaster] isBlock]} {
            if {$partition_net eq ""} {
                set partition_buffer [new_branch ${port}_partitions $clock_net $buffer_master]
                set partition_net    [[$partition_buffer findITerm Y] getNet]
                lappend cluster $partition_buffer
            }
            move_load $iterm $partition_net
            dict incr counts partitions
        } else {
            move_load $iterm $register_net
            dict incr counts registers
        }
    }
    puts "top_clock_root: $port $counts"

    # The cluster sits in the east column beside the pin
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x0 [expr {[$core xMax] - 12 * [$buffer_master getWidth]}]
    set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set index 0
    foreach inst $cluster {
        $inst setLocation [expr {$x0 + ($index % 3) * 2 * [$buffer_master getWidth]}] \
            [expr {$y0 - ($index / 3) * $row_height}]
        $inst setPlacementStatus PLACED
        incr index
    }
    lappend cluster_cells {*}$cluster
}

# ----------------------------------------------------------------------
# The partitions' tree
# ----------------------------------------------------------------------

# The eight partition clock pins sit at the middle of each partition's
# north edge: the north row's in the north strip, the south row's at the
# row channel. No clock wire runs in a column channel, which has no rows
# for a repeater (R19, R20: the climbs there, single 145 um wires, took on
# the load of signal wires beside them after the trim, and skewed the
# north partitions by up to 77 ps at the fast corner). The tree splits in
# the east column, which has rows from the south strip to the north strip:
# a trunk from the pin's buffer climbs to the split point halfway between
# the row channel and the north strip, and from there one branch climbs to
# the north strip and one comes down to the row channel, each the same
# length, with repeaters at most TOP_CLOCK_REPEATER_UM apart. Each branch
# then runs west along its own band to the root between the middle
# columns, one half to the point between each column pair, and a buffer
# for each partition's pin. The two bands' trees are alike buffer for
# buffer and wire for wire, so the north and south pins track each other
# at every corner. A third trunk runs down the east column to the south
# strip and west along it, for the top's registers there if it has any
# (regional branches, below). The pins are trimmed to each other after the tree
# (top_clock_balance.tcl).

proc tree_buffer {name driver_net x y master} {
    set inst [new_branch $name $driver_net $master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::top_tree_cells $inst
    return [[$inst findITerm Y] getNet]
}

# Repeaters from x0 to x1 along y, at most step apart, the last at x1
proc tree_chain {name driver_net x0 x1 y step master} {
    set count [expr {max(1, int(ceil(abs($x1 - $x0) / $step)))}]
    set net $driver_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set net [tree_buffer ${name}_$index $net $x $y $master]
    }
    return $net
}

# Repeaters from y0 to y1 along x, at most step apart, the last at y1
proc tree_climb {name driver_net x y0 y1 step master row_um} {
    set count [expr {max(1, int(ceil(abs($y1 - $y0) / $step)))}]
    set net $driver_net
    for {set index 1} {$index <= $count} {incr index} {
        set y [expr {floor(($y0 + ($y1 - $y0) * $index / double($count)) / $row_um) * $row_um}]
        set net [tree_buffer ${name}_$index $net $x $y $master]
    }
    return $net
}

set ::top_tree_cells {}
set column_nets [dict create]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set step $::env(TOP_CLOCK_REPEATER_UM)

# Pin x, rounded to the micron to pair the mirrored south pin with its
# north one, and the rows' edges
set columns [dict create]
set bottoms {}
set north_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [[$inst findITerm clk] getBBox]
        dict lappend columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}] [$inst findITerm clk]
        lappend bottoms [[$inst getBBox] yMin]
        set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
    }
}
set bottoms [lsort -integer -unique $bottoms]
if {[llength $bottoms] != 2 || [dict size $columns] != 4} {
    error "top_clock_root: partitions are not in two rows of four columns"
}
set south_top 0
set column_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [lindex $bottoms 0]} {
        set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
        lappend column_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
}
set row_um    [expr {$row_height / double($dbu)}]
set channel_y [expr {floor(($south_top + [lindex $bottoms 1]) / 2.0 / $dbu / $row_um) * $row_um}]
set strip_y   [expr {floor(($north_edge + [$core yMax]) / 2.0 / $dbu / $row_um) * $row_um}]
set south_band_y [expr {floor(([lindex $bottoms 0] + [$core yMin]) / 2.0 / $dbu / $row_um) * $row_um}]
set split_y   [expr {floor(($channel_y + $strip_y) / 2.0 / $row_um) * $row_um}]
# The branch above the split is as long as the one below it
set strip_y   [expr {$split_y + ($split_y - $channel_y)}]

# Column channel centres, west to east
set column_edges [lsort -integer $column_edges]
set channels {}
foreach index {1 3 5} {
    lappend channels [expr {([lindex $column_edges $index] + [lindex $column_edges [expr {$index + 1}]]) / 2.0 / $dbu}]
}
lassign $channels channel01 channel12 channel23
lassign [lsort -integer [dict keys $columns]] x0 x1 x2 x3

set partition_net [$block findNet clk_partitions]
lassign [[$block findInst clk_partitions_buffer] getLocation] trunk_dbu_x trunk_dbu_y
set trunk_x [expr {$trunk_dbu_x / double($dbu)}]
set trunk_y [expr {floor($trunk_dbu_y / double($dbu) / $row_um) * $row_um}]

set split_net [tree_climb clk_tree_trunk $partition_net $trunk_x $trunk_y $split_y $step $buffer_master $row_um]
set band_tops [dict create]
foreach {band band_y} [list north $strip_y channel $channel_y] {
    set net [tree_buffer clk_tree_${band} $split_net $trunk_x $split_y $buffer_master]
    set net [tree_climb clk_tree_${band}_climb $net $trunk_x $split_y $band_y $step $buffer_master $row_um]
    set root_net [tree_chain clk_tree_${band}_trunk $net $trunk_x $channel12 $band_y $step $buffer_master]
    foreach {side half_x half_columns} [list west $channel01 [list $x0 $x1] east $channel23 [list $x2 $x3]] {
        set net [tree_buffer clk_tree_${band}_${side} $root_net $channel12 $band_y $buffer_master]
        set half_net [tree_chain clk_tree_${band}_${side} $net $channel12 $half_x $band_y $step $buffer_master]
        foreach column_x $half_columns {
            dict set column_nets $column_x $band $half_net
            foreach iterm [dict get $columns $column_x] {
                set inst [$iterm getInst]
                set in_row [expr {[[$inst getBBox] yMin] == [lindex $bottoms 0] ? "channel" : "north"}]
                if {$in_row ne $band} {
                    continue
                }
                set name [$inst getName]
                tree_buffer clk_${name} $half_net $column_x $band_y $buffer_master
                move_load $iterm [$block findNet clk_${name}]
            }
        }
    }
}

puts "top_clock_root: partitions' tree of [llength $::top_tree_cells] buffers, split at [format %.3f $split_y] um,\
      north strip at [format %.3f $strip_y] um, row channel at [format %.3f $channel_y] um,\
      south strip at [format %.3f $south_band_y] um"

# Every net of the trunks and branches keeps twice the minimum spacing on
# M2 to M7, at the minimum width: in R20 a wider rule (twice the width)
# left two M4.W.3 markers where its vertical piece met a buffer, and a
# wider spacing on every tree net overflowed global routing on M6 in the
# row channel (R20, first attempt).
create_ndr -name top_clock_trunk -spacing {M2:M7 *2}
set ndr_nets 0
foreach net [$block getNets] {
    if {[string match clk_tree_* [$net getName]]} {
        assign_ndr -ndr top_clock_trunk -net [$net getName]
        incr ndr_nets
    }
}
puts "top_clock_root: $ndr_nets nets of the partitions' tree on the spaced rule"

# ----------------------------------------------------------------------
# Regional register branches
# ----------------------------------------------------------------------

# The top's registers outside the east column (each port's idle detector,
# table station and event registers, and the flit-event registers at the
# partitions' core-side pins) hang on the partitions' tree: one branch for
# each column and band (north strip, row channel, south strip), whose root
# buffer sits at its registers' centre and is driven from the column's
# net of the partitions' tree. The tree builder grows a small tree below
# each root, and the balance after the tree raises each branch to the
# common target. With one register tree for the whole die, the builder
# spread its leaves over about 290 ps, latest at the west stations and
# earliest at the table master in the east column (R17), which was most of
# the stations' setup miss into the master and of the skew at the idle
# detectors' receive registers.
set column_list [lsort -real [dict keys $column_nets]]
set east_limit [lindex $column_edges end]
set bands [dict create north $strip_y channel $channel_y south $south_band_y]
set groups [dict create]
set register_net [$block findNet clk_registers]
foreach iterm [clock_loads $register_net] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {$x >= $east_limit} {
        continue
    }
    set x_um [expr {$x / double($dbu)}]
    set y_um [expr {$y / double($dbu)}]
    set best_column [lindex $column_list 0]
    foreach column_x $column_list {
        if {abs($x_um - $column_x) < abs($x_um - $best_column)} {
            set best_column $column_x
        }
    }
    set best_band north
    dict for {band band_y} $bands {
        if {abs($y_um - $band_y) < abs($y_um - [dict get $bands $best_band])} {
            set best_band $band
        }
    }
    dict lappend groups [list [lsearch -exact $column_list $best_column] $best_band] $iterm
}
# The south strip's trunk, built only for registers there: down the east
# column and west along the strip, with a net at each column
set south_keys [lsearch -all -inline -glob [dict keys $groups] {* south}]
if {[llength $south_keys]} {
    set net [tree_buffer clk_tree_south $partition_net $trunk_x $trunk_y $buffer_master]
    set net [tree_climb clk_tree_south_climb $net $trunk_x $trunk_y $south_band_y $step $buffer_master $row_um]
    set previous_x $trunk_x
    foreach column_x [lsort -real -decreasing $column_list] {
        set net [tree_chain clk_tree_south_[lsearch -exact $column_list $column_x] \
                     $net $previous_x $column_x $south_band_y $step $buffer_master]
        dict set column_nets $column_x south $net
        set previous_x $column_x
    }
    assign_ndr -ndr top_clock_trunk -net clk_tree_south
    foreach net [$block getNets] {
        if {[string match clk_tree_south_* [$net getName]]} {
            assign_ndr -ndr top_clock_trunk -net [$net getName]
        }
    }
}
puts "top_clock_root: [llength $south_keys] regional branches in the south strip"

set regional 0
foreach key [lsort [dict keys $groups]] {
    lassign $key column band
    set iterms [dict get $groups $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $iterms] / $dbu}]
    set centre_y [expr {$sum_y / [llength $iterms] / $dbu}]
    set root_y [expr {$band eq "south" ? $centre_y : [dict get $bands $band]}]
    set root_y [expr {floor($root_y / $row_um) * $row_um}]
    set source [dict get $column_nets [lindex $column_list $column] $band]
    set name clk_region_${column}_${band}
    set net [tree_buffer $name $source $centre_x $root_y $buffer_master]
    foreach iterm $iterms {
        move_load $iterm $net
    }
    lappend branch_nets $net
    incr regional [llength $iterms]
    puts [format "top_clock_root: %-22s %4d registers, root at %.1f, %.1f um" $name [llength $iterms] $centre_x $root_y]
}
puts "top_clock_root: $regional registers on [dict size $groups] regional branches, [llength [clock_loads $register_net]] left on clk_registers"
lappend cluster_cells {*}$::top_tree_cells

detailed_placement
foreach inst $cluster_cells {
    $inst setPlacementStatus FIRM
}

set names {}
foreach net $branch_nets {
    lappend names [$net getName]
}
set ::env(CTS_ARGS) [list -clk_nets $names -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets]
puts "top_clock_root: [llength $names] branch nets for the tree builder"
