# ----------------------------------------------------------------------
# channels.tcl
# Partition rows, channels and die shape of the top
# ----------------------------------------------------------------------

# Run as: CHANNEL_DB=top.odb openroad -exit -no_init -threads 2 channels.tcl

set max_channel 12.0
set min_ratio   1.8
set max_ratio   2.2

set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL: $message"
}
proc stop {message} {
    puts "channels: $message"
    puts "CHANNELS FAIL"
    exit 1
}

if {![info exists ::env(CHANNEL_DB)] || ![file readable $::env(CHANNEL_DB)]} {
    stop "CHANNEL_DB is not set or not readable"
}
if {[catch {read_db $::env(CHANNEL_DB)} message]} {
    stop "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "no block in $::env(CHANNEL_DB)"
}
set dbu [$block getDbUnitsPerMicron]
proc micron {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Partition instances
# ----------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hre_port"} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 8} {
    stop "[llength $partitions] hre_port instances, not 8"
}
foreach inst $partitions {
    if {![$inst isPlaced]} {
        stop "[$inst getName] is not placed"
    }
}

# The four lowest form the south row, the four highest the north row,
# each row sorted west to east
proc lower_y {a b} {
    return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}
proc lower_x {a b} {
    return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
set by_height [lsort -command lower_y $partitions]
set south [lsort -command lower_x [lrange $by_height 0 3]]
set north [lsort -command lower_x [lrange $by_height 4 7]]

puts "instance     row    column  orient       x (um)       y (um)"
foreach row {north south} {
    set column 0
    foreach inst [set $row] {
        set box [$inst getBBox]
        puts [format "%-12s %-6s %6d  %-6s %11.3f  %11.3f" [$inst getName] $row $column [$inst getOrient] \
            [micron [$box xMin]] [micron [$box yMin]]]
        incr column
    }
}

# ----------------------------------------------------------------------
# Two rows of four
# ----------------------------------------------------------------------

# Column c holds u_port(2c) in the north row (R0) and u_port(2c+1) in the
# south row (MY), the two aligned in x
for {set column 0} {$column < 4} {incr column} {
    set upper [lindex $north $column]
    set lower [lindex $south $column]
    foreach inst [list $upper $lower] number [list [expr {2 * $column}] [expr {2 * $column + 1}]] \
            orient {R0 MY} row {north south} {
        if {![regexp {u_port(\d+)$} [$inst getName] -> found] || $found != $number} {
            fail "$row row, column $column holds [$inst getName], expected u_port$number"
        }
        if {[$inst getOrient] ne $orient} {
            fail "[$inst getName] is placed [$inst getOrient], expected $orient"
        }
    }
    if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
        fail [format "column %d: %s and %s are %.3f um apart in x" $column [$upper getName] [$lower getName] \
            [micron [expr {[[$upper getBBox] xMin] - [[$lower getBBox] xMin]}]]]
    }
}

# Each row shares one band of y
foreach row {north south} {
    foreach west [lrange [set $row] 0 2] east [lrange [set $row] 1 3] {
        if {[[$west getBBox] yMin] != [[$east getBBox] yMin]} {
            fail [format "%s and %s are %.3f um apart in y" [$west getName] [$east getName] \
                [micron [expr {[[$east getBBox] yMin] - [[$west getBBox] yMin]}]]]
        }
    }
}

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

proc channel {name width} {
    upvar #0 max_channel max_channel
    set verdict [expr {$width < 0 ? "overlap" : $width > $max_channel ? "over" : "ok"}]
    puts [format "%-34s %8.3f um  %s" $name $width $verdict]
    if {$verdict ne "ok"} {
        fail [format "%s is %.3f um, the specification allows 0 to %.0f um" $name $width $max_channel]
    }
}

foreach row {north south} {
    for {set column 0} {$column < 3} {incr column} {
        set west [[lindex [set $row] $column] getBBox]
        set east [[lindex [set $row] [expr {$column + 1}]] getBBox]
        channel "$row row, columns $column to [expr {$column + 1}]" [micron [expr {[$east xMin] - [$west xMax]}]]
    }
}
for {set column 0} {$column < 4} {incr column} {
    set upper [[lindex $north $column] getBBox]
    set lower [[lindex $south $column] getBBox]
    channel "row channel, column $column" [micron [expr {[$upper yMin] - [$lower yMax]}]]
}

# ----------------------------------------------------------------------
# Die shape
# ----------------------------------------------------------------------

set die   [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, width to height %.3f (accepted %.1f to %.1f)" \
    [micron [$die dx]] [micron [$die dy]] $ratio $min_ratio $max_ratio]
if {$ratio < $min_ratio || $ratio > $max_ratio} {
    fail [format "die width to height is %.3f" $ratio]
}

puts [expr {$failures ? "CHANNELS FAIL ($failures)" : "CHANNELS PASS"}]
if {$failures} {
    exit 1
}
