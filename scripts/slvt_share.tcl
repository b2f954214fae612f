# ----------------------------------------------------------------------
# slvt_share.tcl
# SLVT share of standard cells at each level
# ----------------------------------------------------------------------

# Run as: SLVT_PORT_DB=port.odb [SLVT_TOP_DB=top.odb] openroad -exit -no_init -threads 2 slvt_share.tcl

set limit 32.0

proc fail {message} {
    puts "slvt: $message"
    puts "SLVT FAIL"
    exit 1
}

# Standard cells and SLVT cells of one database, with the partition
# instances that it holds. Physical-only cells and macros are left out.
proc count_cells {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        fail "read $path: $message"
    }
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        fail "no block in $path"
    }

    set cells      0
    set slvt       0
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {$name eq "hre_port"} {
            incr partitions
            continue
        }
        if {[$master isBlock] || [string match fakeram* $name]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILL|DECAP|ENDCAP)} $name] ||
            [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} ||
            [string match ENDCAP* [$master getType]]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    odb::dbDatabase_destroy $db
    if {$cells == 0} {
        fail "no standard cells in $path"
    }
    return [list $cells $slvt $partitions]
}

proc share {cells slvt} {
    return [expr {100.0 * $slvt / $cells}]
}

set failures 0
proc judge {level cells slvt} {
    upvar #0 failures failures limit limit
    set percent [share $cells $slvt]
    set verdict [expr {$percent > $limit ? "over" : "within"}]
    puts [format "%-10s %8d SLVT of %8d cells  %5.1f %%  %s %.0f %%" $level $slvt $cells $percent $verdict $limit]
    if {$percent > $limit} {
        incr failures
    }
}

if {![info exists ::env(SLVT_PORT_DB)] || $::env(SLVT_PORT_DB) eq ""} {
    fail "SLVT_PORT_DB is not set"
}

# ----------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------

lassign [count_cells $::env(SLVT_PORT_DB)] port_cells port_slvt
puts "partition  $::env(SLVT_PORT_DB)"
judge partition $port_cells $port_slvt

# ----------------------------------------------------------------------
# Top and whole design
# ----------------------------------------------------------------------

# The top's own cells are printed without a bar. The specification's
# limit for the top level applies to the whole design, that is the top's
# own cells plus each partition instance's cells.
if {[info exists ::env(SLVT_TOP_DB)] && $::env(SLVT_TOP_DB) ne ""} {
    lassign [count_cells $::env(SLVT_TOP_DB)] top_cells top_slvt partitions
    if {$partitions != 8} {
        fail "the top holds $partitions partition instances, not 8"
    }
    puts "top        $::env(SLVT_TOP_DB)"
    puts [format "%-10s %8d SLVT of %8d cells  %5.1f %%  (no limit of its own)" top $top_slvt $top_cells \
        [share $top_cells $top_slvt]]
    judge design [expr {$top_cells + $partitions * $port_cells}] [expr {$top_slvt + $partitions * $port_slvt}]
    set scope ""
} else {
    puts "top        not given, the whole design was not counted"
    set scope " (partition only)"
}

if {$failures} {
    puts "SLVT FAIL"
    exit 1
}
puts "SLVT PASS$scope"
