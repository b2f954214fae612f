# ----------------------------------------------------------------------
# scan_trace.tcl
# Netlist and traced scan chains of one level
# ----------------------------------------------------------------------

# Run as: SCAN_DB=placed.odb SCAN_DIR=dir [SCAN_BLOCKS="master=lengths.txt ..."]
#         openroad -exit -no_init scan_trace.tcl
# A hard block named in SCAN_BLOCKS is passed through on its scan_in and
# scan_out pins, counting the lengths traced in its own database.

read_db $::env(SCAN_DB)
set block  [ord::get_db_block]
set outdir $::env(SCAN_DIR)
file mkdir $outdir

# ----------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [regexp {^SDF[HL]x[0-9]_ASAP7} [[$inst getMaster] getName]]
}

# Hold repair after the clock tree may put delay cells (HB) on a chain
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Chain inside a listed block behind one of its scan pins, as
# {bit length status}, or empty for any other pin
proc block_chain {iterm direction} {
    set master [[$iterm getInst] getMaster]
    if {![dict exists $::block_lengths [$master getName]]} {
        return ""
    }
    if {![regexp [format {^%s\[([0-9]+)\]$} $direction] [[$iterm getMTerm] getName] -> bit]} {
        return ""
    }
    if {![dict exists $::block_lengths [$master getName] $bit]} {
        puts "ERROR: no traced length for [$master getName] chain $bit"
        exit 1
    }
    return [list $bit {*}[dict get $::block_lengths [$master getName] $bit]]
}

proc other_pin {iterm direction bit} {
    return [[$iterm getInst] findITerm "$direction\[$bit\]"]
}

# Scan inputs, block scan inputs and output ports reached from a net
# through buffers only
proc scan_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[block_chain $iterm scan_in] ne ""} {
                lappend found $iterm
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------
# Block chains
# ----------------------------------------------------------------------

set block_lengths [dict create]
if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach entry $::env(SCAN_BLOCKS) {
        lassign [split $entry =] master file
        set channel [open $file]
        gets $channel
        while {[gets $channel line] >= 0} {
            if {![regexp {^([0-9]+)\s+([0-9]+)\s+(closed|open)$} [string trim $line] -> bit length status]} {
                puts "ERROR: unparsed line in $file: $line"
                exit 1
            }
            dict set block_lengths $master $bit [list $length $status]
        }
        close $channel
        if {![dict exists $block_lengths $master]} {
            puts "ERROR: $file holds no chain"
            exit 1
        }
    }
}

# ----------------------------------------------------------------------
# Trace chains
# ----------------------------------------------------------------------

# A chain is followed from scan_in through SI pins and block chains to
# scan_out. Where it stops short, the rest is followed back from
# scan_out, so that an open chain still gets its full length and the
# simulation shows the break. A chain through an open block chain is open.
set flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_count
    }
}
set step_limit [expr {[llength [$block getInsts]] + 1}]

set lengths {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set target "scan_out\[$chain\]"
    if {[$block findBTerm $target] eq "NULL"} {
        puts "ERROR: chain $chain has no $target port"
        exit 1
    }
    set length 0
    set steps 0
    set status closed
    set sinks {}
    set net [$port getNet]
    while {$net ne "NULL"} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            break
        }
        if {[incr steps] > $step_limit} {
            puts "ERROR: chain $chain loops"
            exit 1
        }
        set inner [block_chain $sink scan_in]
        if {$inner ne ""} {
            lassign $inner bit inner_length inner_status
            incr length $inner_length
            if {$inner_status ne "closed"} {
                set status open
            }
            set net [[other_pin $sink scan_out $bit] getNet]
        } else {
            incr length
            set net [[[$sink getInst] findITerm QN] getNet]
        }
        if {$net eq "NULL"} {
            set sinks {}
        }
    }

    if {[llength $sinks] == 1 && [[lindex $sinks 0] getName] eq $target} {
        lappend lengths [list $chain $length $status]
        continue
    }
    if {[llength $sinks] > 1} {
        puts "ERROR: chain $chain forks after $length flip-flops"
        exit 1
    }

    set stop $length
    set status open
    set net [[$block findBTerm $target] getNet]
    while {$net ne "NULL" && [set source [driver $net]] ne ""} {
        set inst [$source getInst]
        if {[incr steps] > $step_limit} {
            break
        }
        set inner [block_chain $source scan_out]
        if {$inner ne ""} {
            lassign $inner bit inner_length
            incr length $inner_length
            set net [[other_pin $source scan_in $bit] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_scan_flop $inst]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            break
        }
    }
    puts "WARNING: chain $chain is open after $stop of $length flip-flops"
    lappend lengths [list $chain $length $status]
}

set channel [open $outdir/scan_lengths.txt w]
puts $channel [format "%-6s %7s  %s" chain length status]
foreach entry $lengths {
    puts $channel [format "%-6d %7d  %s" {*}$entry]
}
close $channel
puts "[llength $lengths] chains, $flop_count scan flip-flops of [$block getName]"
foreach entry $lengths {
    puts [format "  chain %d  %5d  %s" {*}$entry]
}

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

# Physical-only cells are removed in memory before writing. The database
# on disk is never saved.
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        odb::dbInst_destroy $inst
    } elseif {![dict exists $block_lengths [$master getName]]} {
        dict set masters [$master getName] 1
    }
}

set channel [open $outdir/masters.txt w]
puts $channel [join [lsort [dict keys $masters]] \n]
close $channel

write_verilog $outdir/[$block getName].v
