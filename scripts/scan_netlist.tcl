# ----------------------------------------------------------------------
# scan_netlist.tcl
# Netlist and traced scan chains for shift simulation
# ----------------------------------------------------------------------

# Run as: SCAN_DB=placed.odb SCAN_DIR=build/scan_shift openroad -exit -no_init scan_netlist.tcl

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

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Scan inputs and output ports reached from a net through buffers only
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
# Trace chains
# ----------------------------------------------------------------------

# A chain is followed from scan_in through SI pins to scan_out. Where it
# stops short, the rest is followed back from scan_out, so that an open
# chain still gets its full length and the simulation shows the break.
set flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_count
    }
}

set lengths {}
set failed 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set target "scan_out\[$chain\]"
    set length 0
    set status closed
    set net [$port getNet]
    while 1 {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            break
        }
        incr length
        if {$length > $flop_count} {
            puts "ERROR: chain $chain loops"
            exit 1
        }
        set net [[[$sink getInst] findITerm QN] getNet]
        if {$net eq "NULL"} {
            set sinks {}
            break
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

    set status open
    set stop $length
    set net [[$block findBTerm $target] getNet]
    while {[set source [driver $net]] ne ""} {
        set inst [$source getInst]
        if {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[is_scan_flop $inst]} {
            incr length
            set net [[$inst findITerm SI] getNet]
        } else {
            break
        }
        if {$length > $flop_count || $net eq "NULL"} {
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
puts "[llength $lengths] chains, $flop_count scan flip-flops"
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
    } else {
        dict set masters [$master getName] 1
    }
}

set channel [open $outdir/masters.txt w]
puts $channel [join [lsort [dict keys $masters]] \n]
close $channel

write_verilog $outdir/hre_port.v
