# ----------------------------------------------------------------------
# port_clock_root.tcl
# Partition clock root cluster before the tree
# ----------------------------------------------------------------------

# Every branch starts at the clock pin with exactly two cells ahead of its
# tree: a buffer or gate on the pin's level, then a buffer or gate on the
# second level. The tree builder then grows one tree below each branch net,
# and no clock gate ends up as a leaf of another tree.
#
#   clk  -> root gate             -> data gate    -> tree (data groups)
#        -> root gate             -> direct buffer -> tree (other gated registers)
#        -> root gate             -> memory buffer -> tree (SRAMs)
#        -> level buffer          -> free buffer  -> tree (valid, start, control)
#        -> level buffer          -> P1, F1, row gates -> tree

source [file join [file dirname [info script]] clock_branches.tcl]

set block  [ord::get_db_block]
set db     [ord::get_db]
set tech   [ord::get_db_tech]
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set gate_master   [$db findMaster ICGx4_ASAP7_75t_R]

# ----------------------------------------------------------------------
# Clock nets and gates
# ----------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set root_gate ""
foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {![is_clock_gate $inst]} {
        continue
    }
    set output_net [[$inst findITerm GCLK] getNet]
    foreach load [clock_loads $output_net] {
        if {[is_clock_gate [$load getInst]]} {
            set root_gate $inst
        }
    }
}
if {$root_gate eq ""} {
    error "port_clock_root: no clock gate on clk drives another gate"
}
set gated_net [[$root_gate findITerm GCLK] getNet]
puts "port_clock_root: root gate [$root_gate getName], gated net [$gated_net getName]"

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------

set level_buffer  [new_branch clock_level  $clock_net $buffer_master]
set level_net     [[$level_buffer findITerm Y] getNet]
set free_buffer   [new_branch clock_free   $level_net $buffer_master]
set free_net      [[$free_buffer findITerm Y] getNet]
set direct_buffer [new_branch clock_direct $gated_net $buffer_master]
set direct_net    [[$direct_buffer findITerm Y] getNet]
set memory_buffer [new_branch clock_memory $gated_net $buffer_master]
set memory_net    [[$memory_buffer findITerm Y] getNet]

set cluster [list $root_gate $level_buffer $free_buffer $direct_buffer $memory_buffer]
set branch_nets [list $free_net $direct_net $memory_net]
set counts [dict create free 0 direct 0 first_gates 0 data_gates 0 srams 0]

foreach iterm [clock_loads $clock_net] {
    set inst [$iterm getInst]
    if {$inst eq $root_gate || $inst eq $level_buffer} {
        continue
    }
    if {[is_clock_gate $inst]} {
        move_load $iterm $level_net
        lappend cluster $inst
        lappend branch_nets [[$inst findITerm GCLK] getNet]
        dict incr counts first_gates
    } else {
        move_load $iterm $free_net
        dict incr counts free
    }
}

# The SRAMs get a branch of their own, because a tree that holds both
# macros and registers clocks the macros early
foreach iterm [clock_loads $gated_net] {
    set inst [$iterm getInst]
    if {$inst eq $direct_buffer || $inst eq $memory_buffer} {
        continue
    }
    if {[is_clock_gate $inst]} {
        lappend cluster $inst
        lappend branch_nets [[$inst findITerm GCLK] getNet]
        dict incr counts data_gates
    } elseif {[[$inst getMaster] isBlock]} {
        move_load $iterm $memory_net
        dict incr counts srams
    } else {
        move_load $iterm $direct_net
        dict incr counts direct
    }
}
puts "port_clock_root: $counts"

# ----------------------------------------------------------------------
# Placement at the clock pin
# ----------------------------------------------------------------------

# The cluster fills rows just inside the north core edge, centred on the
# clock pin, and the legaliser settles it
set pin_box  [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core     [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set y0 [expr {[$core yMax] - 3 * $row_height}]
set step [expr {[$tech getDbUnitsPerMicron] * 2}]

set index 0
# Gates in the cluster drive a whole tree's root, so they are sized up
foreach inst $cluster {
    if {[is_clock_gate $inst]} {
        $inst swapMaster $gate_master
    }
}

foreach inst $cluster {
    set column [expr {$index % 4 - 2}]
    set row    [expr {$index / 4}]
    $inst setLocation [expr {$x0 + $column * $step}] [expr {$y0 - $row * $row_height}]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
foreach inst $cluster {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------
# Tree builder arguments
# ----------------------------------------------------------------------

set names {}
foreach net $branch_nets {
    lappend names [$net getName]
}
set ::port_clock_branch_nets $names
set ::env(CTS_ARGS) [list -clk_nets $names -buf_list BUFx12_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets]
puts "port_clock_root: [llength $names] branch nets for the tree builder"
