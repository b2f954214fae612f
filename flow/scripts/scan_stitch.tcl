# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement order
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# A port buffer like the one that the placer put on a model port, placed
# at the port's pin
proc port_buffer {bterm model_port input output} {
    set block [$bterm getBlock]
    set model_net [[$block findBTerm $model_port] getNet]
    set model ""
    foreach iterm [$model_net getITerms] {
        if {[is_buffer [$iterm getInst]]} {
            set model [[$iterm getInst] getMaster]
        }
    }
    if {$model eq ""} {
        error "scan_stitch: $model_port has no port buffer to copy"
    }
    set buffer [odb::dbInst_create $block $model [string map {[ _ ] {}} [$bterm getName]]_buffer]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set y [expr {[$pin yMin] > [$core yMax] ? [$core yMax] - [$model getHeight] : [$core yMin]}]
    $buffer setLocation [$pin xMin] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

# The net behind a scan input's port buffer. The placer buffered only the
# inputs that had loads, so an unused scan input gets its buffer here.
proc input_side {bterm} {
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [output_net [[lindex $loads 0] getInst]]
    }
    if {[llength $loads]} {
        error "scan_stitch: [$bterm getName] already drives logic"
    }
    set inside [odb::dbNet_create [$bterm getBlock] [string map {[ _ ] {}} [$bterm getName]]_chain]
    port_buffer $bterm tbl_req $net $inside
    return $inside
}

# The constant net behind an output's port buffers, and the load on it
# (the port or the first buffer's input) that leads to the port
proc output_side {bterm} {
    set net [$bterm getNet]
    set load $bterm
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return [list $net $load]
        }
        set load [$driver findITerm A]
        set net [$load getNet]
    }
}

proc loads {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# A flip-flop whose output feeds nothing but another flip-flop's D pin
# may be a synchronizer's first stage, which must not end a chain.
proc feeds_flop_only {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return 0
    }
    set sinks [loads $net]
    if {[llength $sinks] != 1 || [string match *dbBTerm* [lindex $sinks 0]]} {
        return 0
    }
    set sink [lindex $sinks 0]
    return [expr {[[$sink getMTerm] getName] eq "D" && [is_scan_flop [[[$sink getInst] getMaster] getName]]}]
}

# ----------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------

# The flip-flops are cut into equal vertical strips, one chain each. A
# chain runs down the west half of its strip and back up the east half in
# bands of four rows, so it starts and ends near the scan pins on the
# north edge.
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set band  [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc serpentine {flops band downward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {$downward ? -($y / $band) : $y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $strip $half end] $band 0]]
    set order [lmap flop $order {lindex $flop 0}]
    for {set index [expr {[llength $order] - 1}]} {[feeds_flop_only [lindex $order $index]]} {incr index -1} {}
    if {$index < [llength $order] - 1} {
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
    lappend orders $order
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# ASAP7's scan flip-flops have only QN, so each stage takes the inverse of
# the one before it. scan_out is scan_in delayed by the chain's length and
# inverted when that length is odd.
set report [list [format "%-6s %7s %9s  %-40s %s" chain length inverted first last]]
set order_file [open $::env(REPORTS_DIR)/3_scan_order.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set net [input_side [$block findBTerm "scan_in\[$chain\]"]]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
            [$inst findITerm QN] connect $net
        }
        puts $order_file "$chain $position [$inst getName]"
        incr position
    }

    # The RTL ties scan_out to 0. The last QN takes over the port's buffer,
    # or drives a new one where the placer left the port unbuffered, and the
    # tie goes once nothing else reads it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [output_side $port] tied load
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            error "scan_stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
        }
    }
    if {$load eq $port} {
        $port disconnect
        set port_net [odb::dbNet_create $block scan_out_$chain]
        $port connect $port_net
        port_buffer $port tbl_ack $net $port_net
    } else {
        $load disconnect
        $load connect $net
    }
    if {![llength [loads $tied]]} {
        foreach iterm [$tied getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tied
    }

    lappend report [format "%-6d %7d %9s  %-40s %s" $chain [llength $order] \
        [expr {[llength $order] % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $order_file

set channel [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
