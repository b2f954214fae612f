# ----------------------------------------------------------------------
# top_clock_root.tcl
# Top clock branches before the tree
# ----------------------------------------------------------------------

# Each clock pin feeds one cell for each branch, placed at the pin: a
# buffer for the partitions' clock pins, a buffer for the top's own
# registers, and the top's clock gate. The tree builder grows one tree
# below each branch, and the branches are balanced after it.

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
            $inst swapMaster $gate_master
            lappend cluster $inst
            lappend branch_nets [[$inst findITerm GCLK] getNet]
            dict incr counts gates
        } elseif {[[$inst getMaster] isBlock]} {
            if {$partition_net eq ""} {
                set partition_buffer [new_branch ${port}_partitions $clock_net $buffer_master]
                set partition_net    [[$partition_buffer findITerm Y] getNet]
                lappend cluster $partition_buffer
                lappend branch_nets $partition_net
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
