# ----------------------------------------------------------------------
# top_scan_stitch.tcl
# Top-level scan chains stitched by placement order
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# The partitions own chains 0 to 31. Each clock port's chains are listed
# from north to south, in the order of their pins on the east edge.
set clock_chains [dict create clk {32 33} axi_clk {34}]
set max_length   $::env(SCAN_MAX_LENGTH)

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

proc loads {net} {
    set found [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer of the same cell as the one on a model port, placed
# inside the core next to the port's pin on the east edge
proc port_buffer {bterm model_port input output} {
    set block [$bterm getBlock]
    set model ""
    foreach iterm [[[$block findBTerm $model_port] getNet] getITerms] {
        if {[is_buffer [$iterm getInst]]} {
            set model [[$iterm getInst] getMaster]
        }
    }
    if {$model eq ""} {
        error "top_scan_stitch: $model_port has no port buffer to copy"
    }
    set buffer [odb::dbInst_create $block $model [string map {[ _ ] {}} [$bterm getName]]_buffer]
    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {[$core xMax] - [$model getWidth]}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

# The net behind a scan input's port buffer. The placer buffers only the
# inputs that have loads, so an unused scan input gets its buffer here.
proc input_side {bterm} {
    set net [$bterm getNet]
    set sinks [$net getITerms]
    if {[llength $sinks] == 1 && [is_buffer [[lindex $sinks 0] getInst]]} {
        return [output_net [[lindex $sinks 0] getInst]]
    }
    if {[llength $sinks]} {
        error "top_scan_stitch: [$bterm getName] already drives logic"
    }
    set inside [odb::dbNet_create [$bterm getBlock] [string map {[ _ ] {}} [$bterm getName]]_chain]
    port_buffer $bterm "scan_in\[0\]" $net $inside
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

# Loads reached from a net through buffers and inverters: ports, and the
# pins of any other cell
proc end_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend found {*}[$net getBTerms]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The flip-flop whose D pin is the only load of a flip-flop's output, or
# empty. Such a flip-flop may be a synchronizer's first stage, which must
# not end a chain.
proc only_flop_load {inst} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return ""
    }
    set sinks [end_loads $net]
    if {[llength $sinks] != 1 || [string match *dbBTerm* [lindex $sinks 0]]} {
        return ""
    }
    set sink [lindex $sinks 0]
    if {[[$sink getMTerm] getName] ne "D" || ![is_scan_flop [[[$sink getInst] getMaster] getName]]} {
        return ""
    }
    return [$sink getInst]
}

# Bands of four rows, swept in alternate directions, from south to north
# or from north to south
proc serpentine {flops band northward} {
    set keyed {}
    foreach flop $flops {
        lassign [center $flop] x y
        set row [expr {$northward ? $y / $band : -($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# ----------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------

# Each scan flip-flop belongs to the clock port that reaches its CLK pin
# through buffers, inverters and clock gates.
set domain [dict create]
dict for {clock chains} $clock_chains {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
                    error "top_scan_stitch: [$inst getName] is clocked by both [dict get $domain $inst] and $clock"
                }
                dict set domain $inst $clock
            } elseif {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                if {[output_net $inst] ne "NULL"} {
                    lappend pending [output_net $inst]
                }
            }
        }
    }
}

set unclocked {}
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $domain $inst]} {
        lappend unclocked [$inst getName]
        continue
    }
    dict lappend flops [dict get $domain $inst] $inst
}
if {[llength $unclocked]} {
    error "top_scan_stitch: scan flip-flops on no clock port: [join [lrange $unclocked 0 9] {, }]"
}
dict for {clock chains} $clock_chains {
    if {![dict exists $flops $clock]} {
        error "top_scan_stitch: no scan flip-flop on $clock"
    }
}

# ----------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------

# Each synchronizer's first stage is stitched just ahead of its second
# stage, so that its output reaches that flip-flop alone, on D and SI.
# The crossing check accepts no other load on a first stage.
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match *u_sync.first_stage* [$inst getName]] || ![dict exists $domain $inst]} {
        continue
    }
    set second [only_flop_load $inst]
    if {$second eq ""} {
        error "top_scan_stitch: synchronizer stage [$inst getName] feeds more than the D pin of its next stage"
    }
    if {[dict get $domain $inst] ne [dict get $domain $second]} {
        error "top_scan_stitch: [$inst getName] and [$second getName] are on different clocks"
    }
    dict set first_stages $second $inst
}
puts "top_scan_stitch: [dict size $first_stages] synchronizer first stages kept ahead of their second stages"

# ----------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------

# The top's cells sit in the east column, apart from each port's idle
# detector beside its receive pin. A domain's column flip-flops are cut
# into chains from north to south, the outside ones joining the northern
# chain. Each chain runs along the west half of its part of the column,
# visits its outside flip-flops at the far end, and comes back along the
# east half, so that it starts and ends nearest its scan pins.
set east_edge 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
    }
}
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set paired [dict values $first_stages]

set orders [dict create]
dict for {clock chains} $clock_chains {
    set outside {}
    set column  {}
    foreach inst [dict get $flops $clock] {
        if {$inst in $paired} {
            continue
        }
        lassign [center $inst] x y
        if {$x < $east_edge} {
            lappend outside [list $inst $y]
        } else {
            lappend column [list $inst $y]
        }
    }
    set domain_flops [concat [lsort -integer -index 1 $outside] \
                             [lsort -integer -decreasing -index 1 $column]]
    set count [llength $domain_flops]

    for {set index 0} {$index < [llength $chains]} {incr index} {
        set chain [lindex $chains $index]
        set part  [lrange $domain_flops [expr {$index * $count / [llength $chains]}] \
                                        [expr {($index + 1) * $count / [llength $chains] - 1}]]
        set remote {}
        set local  {}
        foreach entry $part {
            set inst [lindex $entry 0]
            if {[lindex [center $inst] 0] < $east_edge} {
                lappend remote $inst
            } else {
                lappend local $inst
            }
        }

        # Halves of the column part, and the end nearer the pins
        set by_x  [lsort -integer -index 1 [lmap inst $local {list $inst [lindex [center $inst] 0]}]]
        set half  [expr {[llength $by_x] / 2}]
        set west  [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 0}]
        set east  [lmap entry [lrange $by_x $half end] {lindex $entry 0}]
        set ys    [lmap inst $local {lindex [center $inst] 1}]
        set pin_y [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] yMin]
        set northward 1
        if {[llength $ys] && abs([tcl::mathfunc::max {*}$ys] - $pin_y) < abs([tcl::mathfunc::min {*}$ys] - $pin_y)} {
            set northward 0
        }

        # Outside flip-flops westward along their upper half, back along the lower
        set remote_y [lsort -integer [lmap inst $remote {lindex [center $inst] 1}]]
        set middle   [lindex $remote_y [expr {[llength $remote_y] / 2}]]
        set outward  {}
        set homeward {}
        foreach inst $remote {
            lassign [center $inst] x y
            if {$y >= $middle} {
                lappend outward [list $inst $x]
            } else {
                lappend homeward [list $inst $x]
            }
        }
        set excursion [concat [lmap entry [lsort -integer -decreasing -index 1 $outward] {lindex $entry 0}] \
                              [lmap entry [lsort -integer -index 1 $homeward] {lindex $entry 0}]]

        set order [concat [serpentine $west $band $northward] $excursion \
                          [serpentine $east $band [expr {!$northward}]]]

        # Each first stage goes in ahead of its second stage. The chain ends
        # on the flip-flop nearest its end whose output reaches more than a
        # single D pin, so never on a possible first stage.
        set units {}
        foreach inst $order {
            if {[dict exists $first_stages $inst]} {
                lappend units [list [dict get $first_stages $inst] $inst]
            } else {
                lappend units [list $inst]
            }
        }
        for {set last [expr {[llength $units] - 1}]} \
            {$last >= 0 && [only_flop_load [lindex $units $last end]] ne ""} {incr last -1} {}
        if {$last < 0} {
            error "top_scan_stitch: every flip-flop of chain $chain feeds a single D pin"
        }
        if {$last < [llength $units] - 1} {
            set units [concat [lreplace $units $last $last] [list [lindex $units $last]]]
        }
        dict set orders $chain [concat {*}$units]
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# ASAP7's scan flip-flops have only QN, so each stage takes the inverse of
# the one before it. scan_out is scan_in delayed by the chain's length and
# inverted when that length is odd.
set report [list [format "%-6s %-8s %7s %9s  %-44s %s" chain clock length inverted first last]]
set order_file [open $::env(REPORTS_DIR)/3_scan_order.txt w]
set too_long {}
dict for {clock chains} $clock_chains {
    foreach chain $chains {
        set order [dict get $orders $chain]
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

        # The RTL ties scan_out to 0. The last QN takes over the port's
        # buffer, or drives a new one where the placer left the port
        # unbuffered, and the tie goes once nothing else reads it.
        set port [$block findBTerm "scan_out\[$chain\]"]
        lassign [output_side $port] tied load
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                error "top_scan_stitch: scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie cell"
            }
        }
        if {$load eq $port} {
            $port disconnect
            set port_net [odb::dbNet_create $block scan_out_$chain]
            $port connect $port_net
            port_buffer $port "scan_out\[0\]" $net $port_net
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

        if {[llength $order] > $max_length} {
            lappend too_long $chain
        }
        lappend report [format "%-6d %-8s %7d %9s  %-44s %s" $chain $clock [llength $order] \
            [expr {[llength $order] % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}
close $order_file

set channel [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

if {[llength $too_long]} {
    error "top_scan_stitch: chain $too_long longer than $max_length flip-flops"
}
